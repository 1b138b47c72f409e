# Colonsay-HAD sign-off configuration of release 3.2 at the 160 MHz grade: the grade's locked limits
# (clk_core at 6.25 ns) on the layout closed at that grade

include = ["signoff/colonsay_had_160.limits.toml", "signoff/colonsay_had.common.toml", "signoff/colonsay_had.layout.toml",
           "signoff/grade_160.toml", "signoff/colonsay_had.power.toml", "signoff/decks_$decks.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final/colonsay_had"
# The kit's rule decks: main (every run) or extra (-D decks=extra, the main and the extra rules)
decks = "main"
