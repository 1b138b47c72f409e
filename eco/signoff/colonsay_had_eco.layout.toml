# Release 3.1.1's layout: the metal-only ECO on release 3.1's routed layout
# It runs at commit d4f8eef, which keeps it in signoff/ (eco/README.rst)

# Equivalence runs against the patched RTL, synthesized with release 3.1's script
[files]
synth = "build/eco/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Hand-off views of release 3.1.1, committed under release/3.1.1/
[[rebuilt]]
committed = "release/3.1.1/colonsay_had.lef"
built = "build/eco/views/colonsay_had.lef"

[[rebuilt]]
committed = "release/3.1.1/colonsay_had_slow.lib"
built = "build/eco/views/colonsay_had_slow.lib"

[[rebuilt]]
committed = "release/3.1.1/colonsay_had_fast.lib"
built = "build/eco/views/colonsay_had_fast.lib"

# Base layers, ports, pins, outline and clock tree as release 3.1 routed them. The top metals and Metal5 and Via4,
# the grid's layers, are frozen; Metal4 and Via3 are not, since two of the register port's read data nets that the
# change cuts have wires on Metal4.
[frozen]
start = "build/flow/final/colonsay_had.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal2", "TopVia2", "TopMetal1", "TopVia1", "Metal5", "Via4"]

# The ECO's own targets: no cell added, removed, moved or resized, and no more nets rerouted than the edit touches
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit touches 28 nets: 17 that gain or lose pins and 11 new ones
[[goal]]
figure = "nets_rerouted"
max = 28
