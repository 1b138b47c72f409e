Release 3.1.1 sources
=====================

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
their targets in ``eco/verify.mk`` (``tests/README.rst``). ``make ci`` runs
them and ``eco-bench``, and ``eco-bench-fault`` is run by hand. The ECO's
layout, its sign-off configuration and the four-state runs of the patched
testbench do not exist yet.
