Release 3.1.1 sources
=====================

The files here build and sign off release 3.1.1 at its commit, d4f8eef,
where the main ``Makefile`` includes ``eco/eco.mk`` and ``make signoff``
runs the configurations now kept in ``eco/signoff/``. Release 3.2 is a new
layout of release 3.1's function with the STATUS mend, and it needs none of
them, so later commits keep them in the tree but neither build nor run
them. Check out d4f8eef to run any target below.

Release 3.1.1 is a metal-only ECO on release 3.1's routed database. At the
register port it refuses a ``THRESHOLD`` write whose bits 7:0 are 0, as an
out-of-range write, and ``ID`` reads 0x48414402. Nothing else changes
(``doc/interface.rst``). The RTL, the reference model and the locked
testbench in ``rtl/``, ``model/`` and ``tb/`` stay as release 3.1 has them.
``make eco-sources`` copies the three folders into ``build/eco/src`` and
applies the patches below in this order, and it stops on a patch that does
not apply exactly. ``eco/design.json`` is the design's description with
every source in that copy.

=================  ===========================================================================
patch              change
=================  ===========================================================================
``rtl.patch``      ``threshold_in_range`` on ``cfg_wdata[7:0]`` in the range check of
                   ``had_config.sv``, and ``DEVICE_ID`` in ``had_pkg.sv``
``model.patch``    the model counts an image started with a multiple outside 1 to 255 in
                   ``format_errors``, which the testbench and the threshold cases check, so a
                   bench whose register mirror takes a refused write fails
``bench.patch``    the testbench's register mirror refuses a ``THRESHOLD`` write whose bits
                   7:0 are 0, and its ``ID`` check expects 0x48414402
=================  ===========================================================================

The bench patch touches only those two places and the note of the
``anomaly`` run that writes the 0.

Targets
-------

Give the targets the CPUs that are free, for example
``make eco-bench CPUS=8-11 THREADS=4``. The times below are from an empty
build folder on CPUs 8 to 11 with four threads.

===================  ======  ========================================================================
target               time    what it does, and its result
===================  ======  ========================================================================
``eco-sources``      2 s     writes the patched copy
``eco-synth``        18 s    synthesizes the patched RTL with the release's script into
                             ``build/eco/synth/synth.v``: 74,451 cells, 71,466 without buffers and
                             ties, 15,689 flip-flops (the unpatched RTL: 74,255, 71,420 and 15,689)
``eco-bench``        82 s    builds the patched testbench on the patched RTL in Verilator and runs
                             the ten runs of ``eco/design.json`` as sign-off runs them. All ten
                             passed in 19.9 s after a 58 s build, with 160 cycles a pixel, a latency
                             of 167 cycles and a spread of 0
``eco-bench-fault``  63 s    builds the patched testbench on the unpatched RTL and passes only if
                             ``config`` fails on the old ``ID`` and ``anomaly`` on a
                             ``THRESHOLD`` of 0 that is taken
===================  ======  ========================================================================

The directed cases of the refusal are in ``tests/threshold_cases/``, with
their targets in ``eco/verify.mk`` (``tests/README.rst``). At d4f8eef
``make ci`` runs them and ``eco-bench``, and ``eco-bench-fault`` is run by
hand. The patched
testbench is not run in four states.

Layout
------

The ECO starts from release 3.1's routed database in ``build/flow/final``
and writes into ``build/eco``. Each step prints what it did.

====================  ==========================================================================
target or file        what it does
====================  ==========================================================================
``eco-nets``          ``find_nets.py`` simulates the routed netlist bit-parallel, every register
                      output and port free, and names the nets that equal the register port's
                      range test, the ``THRESHOLD`` address decode, the ``ID`` read select and
                      the tests of ``cfg_wdata`` bits for 0, and the data nets of ``cfg_rdata``
                      bits 0 and 1. ``net_layers.py`` lists each of those nets' layers from
                      the routed DEF.
``eco_edit.tcl``      takes the nearest spare group that has the cells the change needs and
                      connects eleven of its spares, printing what each computes. Where the
                      new pins would take a net past the library's fanout of 8, the group's
                      buffer takes them and the old pins nearest it. No cell is added,
                      removed, moved or resized. It lists the 28 nets whose pins change.
``eco_route.tcl``     routes those nets on Metal2 to Metal4 with every other wire within 40 um
                      held as special wiring. A net that lost a pin is routed again whole, and
                      the stage stops if such a net has a wire on a frozen layer. A net that
                      only gained pins keeps its wiring, and a branch joins the new pins to one
                      of its own Metal2 or Metal3 segments.
``eco_splice.py``     writes the new routes into the edited DEF, the branches after the kept
                      wiring.
``eco_final.tcl``     checks the antenna rule and writes the database, DEF and netlist.
``eco-gds``,          the GDS, and the views in ``build/eco/views`` headed by the commit of the
``eco-views``         ECO's sources; ``eco-release-views`` copies them to ``release/3.1.1/``
``eco-masks``         the masks that change, from every net's routing before and after
``eco-own-checks``    scan shift, four states, the floorplan check, the spare report with the
                      spares in use, the model check and the wells rules on the ECO's layout,
                      and ``eco-route-fault``
``eco-route-fault``   runs the route stage with Metal4 and Via3 frozen too, and passes only if
                      it stops on a net that loses a pin and has wires on Metal4
====================  ==========================================================================

The frozen layers are TopMetal2, TopVia2, TopMetal1, TopVia1, Metal5 and
Via4. Metal4 and Via3 are not frozen, since the two ``cfg_rdata`` data
nets that the change cuts at their flops' inputs have wires on Metal4. Two
of the ``cfg_wdata`` nets that the change reads have segments on Metal5, so
they keep their wiring and take a branch. The router's markers are judged
by the new wires: while a branch is routed, its net's old pins are taken
off it, so the held vias on those pins mark shorts that the layout does not
have.

``colonsay_had_eco_160.toml`` and ``colonsay_had_eco.toml`` sign off
release 3.1.1 at both grades against the patched RTL's netlist, with the
``[frozen]`` table of ``colonsay_had_eco.layout.toml``. At d4f8eef the three
files are in ``signoff/``, and later commits keep them in ``eco/signoff/``.
