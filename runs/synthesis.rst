Synthesis
=========

Synthesis of release 2.0 at the slow corner (1.08 V, 125 C), before scan
insertion, for clk_core at 7.142 ns, with clock gating on ``sg13g2_slgcp_1``
for groups of 8 to 16 register bits that share an enable. Release 1.1 had
72,353 cells, 68,944 of them without buffers and ties, and 20,300
flip-flops; ``runs/09_area_baseline.rst`` breaks them down by unit.

==============================  ==========
figure                               value
==============================  ==========
cells                                73482
cells without buffers and ties       70325
flip-flops                           15612
clock gates                           1243
cell area (um2)                    1337678
SRAMs                                    8
SRAM area (um2)                     745444
total area (um2)                   2083123
==============================  ==========

Clock gating
------------

Both columns come from the same RTL, that of release 1.0 (the 16 x 16 lane
multiplier), and the same constraints. Gating replaces the hold multiplexers of 12,163 register
bits with 1,554 gates, about 3,000 cells a lane, and brings the count under
sign-off's size bar of 1.5 times the planned 60,000 cells, which counts
buffers and ties aside.

==============================  ==============  ============
figure                          without gating  with gating
==============================  ==============  ============
cells                                    96956         72353
cells without buffers and ties           90488         68944
cell area (um2)                        1681221       1507950
clock gates                                  9          1563
==============================  ==============  ============

The first runs with gating on inferred only three gates, for 23 bits, and
kept their multiplexers. Synthesis takes no enable into a gate where the
path lies under a timing exception, and the functional SDC bounded the reset
inputs with ``set_max_delay``, which reaches every register with a reset.
One lane synthesized alone under a bare clock took 176 gates for 1,391
bits, and the whole design, read without that exception, took its 1,554.
Synthesis now reads the SDC with ``reset_bound`` at 0, which leaves the
exception out, while the layout and sign-off keep it.

The layout ties the SCE pin of every inferred gate to ``test_mode`` in the
scan swap stage (1,554 gates), and the floorplan check holds all 1,563
``sg13g2_slgcp_1`` to that. A copy of the placed design with one gate's SCE
tied low fails that check.
