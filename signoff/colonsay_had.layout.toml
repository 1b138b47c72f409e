# Release 3.2's layout: netlists, layout and hand-off views

[files]
synth = "build/flow/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Hand-off views of the release, committed under release/, equal to the ones that make views builds
[[rebuilt]]
committed = "release/colonsay_had.lef"
built = "build/flow/views/colonsay_had.lef"

[[rebuilt]]
committed = "release/colonsay_had_slow.lib"
built = "build/flow/views/colonsay_had_slow.lib"

[[rebuilt]]
committed = "release/colonsay_had_fast.lib"
built = "build/flow/views/colonsay_had_fast.lib"
