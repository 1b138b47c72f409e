# Colonsay-HAD sign-off configuration of release 3.1.1, the metal-only ECO on release 3.1, at
# the 160 MHz grade: the grade's locked limits (clk_core at 6.25 ns)
# It runs at commit d4f8eef, which keeps it in signoff/ (eco/README.rst)

include = ["signoff/colonsay_had_160.limits.toml", "signoff/colonsay_had.common.toml", "eco/signoff/colonsay_had_eco.layout.toml",
           "signoff/grade_160.toml", "signoff/colonsay_had.power.toml", "signoff/decks_$decks.toml"]
design = "eco/design.json"
patience = 3

[vars]
layout = "build/eco/final/colonsay_had"
# The kit's rule decks: main (every run) or extra (-D decks=extra, the main and the extra rules)
decks = "main"
