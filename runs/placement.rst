First placement
===============

This run took the full RTL through synthesis, floorplan, scan swap, power
grid, global placement, scan stitching and detailed placement, with
``make flow-ci``. It fixed the outline at 46% utilization and showed that the
channels need no keep-outs yet.

The core is sized from the synthesized netlist with every flop counted at
its scan twin's area, 18% added for the clock tree and repair, and the eight
SRAMs. At 1,913,049 um2 of cells after scan the core comes to 3,234 x 2,019 um
(6.53 mm2), well above the plan's 2,380 x 1,490 um, because the netlist has
about 2.7 times the planned cell area.

==========================================  =====================
figure                                      value
==========================================  =====================
cells after synthesis                       93,770
flip-flops, all scan                        19,606 in 8 chains of 2,450 or 2,451
lockup latches                              1 (clk_core to clk_cfg, chain 7)
core                                        3,234.24 x 2,018.52 um
placed cell and SRAM area                   2,742,609 um2 (42%)
setup WNS, func, slow corner, ideal clocks  -0.114 ns (TNS -0.114 ns)
setup WNS, shift                            +17.73 ns
hold WNS before the clock tree              -0.682 ns (SRAM data inputs)
global route overflow                       164 of 3,991,204 tracks, no area above 100%
==========================================  =====================

The worst setup path runs from ``g_lane[2].u_lane.u_sram.u_macro/A_DOUT[1]``
to ``g_lane[2].u_lane.read_q[1]``, the SRAM's 5.2 ns clock-to-output plus the
wire to its capture register. The plan's early SRAM clock gives this path
about 1 ns once the tree is built. The next paths, at +0.15 to +0.4 ns, end in
``g_lane[*].u_lane.result_q[31:28]`` from ``read_q[0]``, and one in
``u_score.score_data[31]`` from ``u_score.step[0]``.

The hold misses are the SRAM inputs, whose 1 ns hold the tree is planned to
meet. Congestion peaks at 110% of what detailed routing can fill in one
29 um tile near the west channel mouth (878 to 907 um, 835 to 864 um), and no
area of the die is over 100%, so no keep-out was added over the channel
mouths.

Not checked in this run: the clock tree, routing, parasitics, the fast
corner and sign-off's early run, whose port entries for the scan, clock and
reset ports are still to be added to the sign-off configuration.
