Sign-off on the gated layout
============================

This run built the layout with ``make gds views`` from an empty build
folder, on the RTL, constraints and flow of commit 02e6bbb, and ran the
whole sign-off on it (``signoff run signoff/colonsay_had.toml -j 8
--record``) with the kit's main DRC rules, as a release does for a block of
over 10,000 cells. The layout flow took four minutes and the sign-off 78
minutes on eight cores. It ended with ``SIGNOFF PASS``, 29 checks passed
and 5 not applicable (no frozen layout, no rebuilt view, no hardened
sub-block, no project fault, no earlier record).

In this run the IR drop was judged with each supply fed over all its
TopMetal1 straps, which is sign-off's default, and read 0.056%. A second
run of the power and IR checks alone (``--only power,ir``) then fed the grid
only where the chip's TopMetal2 straps are assumed to cross the TopMetal1
straps, as the specification's floorplan section states. Its figures are
in the table below.

Figures
-------

==========================================  ==================================
figure                                      value
==========================================  ==================================
setup slack, func, slow corner              +0.874 ns
hold slack, func, fast corner               +0.089 ns
hold slack, shift, fast corner              +0.037 ns
clk_core insertion delay, slow corner       2.72 ns mean, 0.455 ns skew
port register spread, clk_core, slow        0.143 ns (limit 0.5 ns)
cells, buffers and ties aside               68,944 (limit 90,000)
placed cells                                90,680
flip-flops                                  20,300
utilization                                 43.6%
die                                         3,179.52 x 1,999.62 um
wire length                                 5,351,392 um
router and DRC markers                      0
LVS                                         370,234 instances, 90,159 nets
                                            compared, no fault
power, workload, typical corner             115 mW (clock 36 mW)
IR drop, fed over every strap               0.056% (VSS)
IR drop, fed at the TopMetal2 crossings     0.056% (VSS, 0.67 mV)
==========================================  ==================================

Report excerpt
--------------

The check lines of the run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  bench        14 of 14 items passed, 128 s
    PASS  crossings    7 of 7 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  antenna      1 of 1 items passed, 313 s
    PASS  placement    3 of 3 items passed, 329 s
    PASS  coverage     3 of 3 items passed, 346 s
    PASS  grid         7 of 7 items passed, 409 s
    PASS  macros       7 of 7 items passed, 448 s
    PASS  parasitics   3 of 3 items passed, 544 s
    PASS  electrical   19 of 19 items passed, 546 s
    PASS  corners      12 of 12 items passed, 602 s
    PASS  slack        36 of 36 items passed, 603 s
    PASS  exceptions   3 of 3 items passed, 1495 s
    PASS  constrained  19 of 19 items passed, 1498 s
    PASS  clocks       16 of 16 items passed, 1498 s
    PASS  sdc          23 of 23 items passed, 1499 s
    PASS  power        4 of 4 items passed, 2685 s
    PASS  lvs          10 of 10 items passed, 3252 s
    PASS  drc          3 of 3 items passed, 3381 s
    PASS  gatesim      20 of 20 items passed, 3635 s
    PASS  ir           2 of 2 items passed, 3678 s
    PASS  routing      6 of 6 items passed, 3699 s
    PASS  mutants      2 of 2 items passed, 4105 s
    PASS  rtl          7 of 7 items passed, 4669 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS colonsay_had: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path runs inside the reduction tree, from a lane product
register to the cycle sum (``u_tree.product_q[4][12]`` to
``u_tree.cycle_sum[34]``). The worst hold is in shift mode at the fast
corner, on the register port's holding register into the core's shadow
(``u_config.hold[12]`` to ``u_config.shadow_line_length[0]``), a crossing
that the tester clocks in phase during shift.

What was not checked
--------------------

The DRC ran the kit's main rules without the extra rules and without the
density rules, since the layout has no metal fill. The mutant check kept 8
survivors, which ``tb/README.rst`` answers one by one. The equivalence and
rtl checks compare the design with ``scan_en`` and ``test_mode`` at 0, so
the scan paths are left to the scan shift simulation (``make scan-shift``,
passed on the same netlist), and the reset-from-X run (``make
four-state``) passed too.

Clean checkout
--------------

``make signoff`` then ran on a clean checkout of commit b940b84, with an
empty build folder, on eight cores in 67 minutes. That commit names the
clk_cfg matching buffers by stage rather than by the time of day, and the
layout it built has the same components, places and routes as the one
above, 17 buffer names aside. The IR check read the feed points at the
TopMetal2 crossings, the record check compared the figures with
``runs/signoff.csv``, and the outline goals were in. All figures came out
equal to the table above, and the own checks passed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  placement    3 of 3 items passed, 206 s
    PASS  bench        14 of 14 items passed, 222 s
    PASS  antenna      1 of 1 items passed, 286 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  crossings    7 of 7 items passed, 354 s
    PASS  grid         7 of 7 items passed, 399 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  macros       7 of 7 items passed, 693 s
    PASS  parasitics   3 of 3 items passed, 708 s
    PASS  electrical   19 of 19 items passed, 708 s
    PASS  corners      12 of 12 items passed, 724 s
    PASS  slack        36 of 36 items passed, 724 s
    PASS  exceptions   3 of 3 items passed, 1767 s
    PASS  constrained  19 of 19 items passed, 1767 s
    PASS  clocks       16 of 16 items passed, 1768 s
    PASS  sdc          23 of 23 items passed, 1768 s
    PASS  lvs          10 of 10 items passed, 2002 s
    PASS  routing      6 of 6 items passed, 2576 s
    PASS  power        4 of 4 items passed, 2677 s
    PASS  gatesim      20 of 20 items passed, 2793 s
    PASS  drc          3 of 3 items passed, 3092 s
    PASS  mutants      2 of 2 items passed, 3258 s
    PASS  ir           2 of 2 items passed, 3387 s
    PASS  rtl          7 of 7 items passed, 3642 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS colonsay_had: 30 passed; not applicable: frozen, rebuilt, levels, faults

    scan shift: PASS, 8 chains, 40812 bits checked over 7638 cycles
    four state: PASS, 296 samples of five control outputs, none X or Z
