# Colonsay-HAD sign-off configuration of release 3.2: the requirements' limits (clk_core at 140 MHz)
# on the layout closed at 160 MHz

include = ["signoff/colonsay_had.limits.toml", "signoff/colonsay_had.common.toml", "signoff/colonsay_had.layout.toml",
           "signoff/grade_140.toml", "signoff/colonsay_had.power.toml", "signoff/decks_$decks.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final/colonsay_had"
# The kit's rule decks: main (every run) or extra (-D decks=extra, the main and the extra rules)
decks = "main"
