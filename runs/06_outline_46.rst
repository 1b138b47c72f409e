Closure at 46% utilization and the release bars
===============================================

The locked limits now bound the die to 6,060,000 um2, which is 46%
utilization of the frozen RTL's routed cell and SRAM area on a 1.6:1 core.
The first outline had sized the core with 18% added to the synthesized
cell area after the scan swap for the clock tree and repair, and the
routed cell area had grown by 9.8% (1,802,971 to 1,979,250 um2), so that
layout ended at 43.6%. The floorplan now adds the measured 10%, and the
core shrank from 3,159.36 x 1,976.94 to 3,083.52 x 1,924.02 um, with the
SRAM columns still flush west and east and the middle pair back to back.

The layout was built with ``make gds views`` from the sources of commit
ab3b82e (the RTL frozen at 25b53ce), on eight cores in about four minutes.
``make signoff`` then ran the whole sign-off with the release bars
(``--release``) on it in 73 minutes. Every check passed, 30 in all, but
``record``, which failed because ``runs/signoff.csv`` had been taken away
to be written anew. Its figures were then written by a run of the checks
that give them (``signoff run signoff/colonsay_had.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained``).

Before and after
----------------

Before is the layout of commit b940b84 (``runs/05_signoff_pass.rst``),
after is the layout above. Both are sign-off figures unless the row names
another source. Overflow and wire length at global route come from the
router's log; insertion delay and skew are sign-off's (mean register
arrival and spread at the slow corner); the SRAM clock lead comes from
``make clock-report`` on the extracted wires.

=========================================  =====================  =====================
figure                                     before (43.6%)         after (46%)
=========================================  =====================  =====================
die                                        3,179.52 x 1,999.62    3,103.68 x 1,946.70
                                           um, 6,357,830 um2      um, 6,041,934 um2
utilization after routing                  43.6%                  46.1%
placed cells                               90,680                 91,980
cell area after routing                    1,979,250 um2          1,989,693 um2
setup WNS, func, slow                      +0.874 ns              +0.890 ns
setup TNS, func, slow                      0                      0
hold, func, fast                           +0.089 ns              +0.079 ns
hold, shift, fast                          +0.037 ns              +0.079 ns
hold, capture, fast                        not timed              +0.079 ns
global route overflow                      0 (tightest 100%,      0 (tightest 100%,
                                           none above)            none above)
wire length at global route                7,315,915 um           7,328,717 um
routed wire length                         5,351,392 um           5,355,765 um
clk_core insertion, slow                   2.72 ns                2.44 ns
clk_core skew, slow                        0.455 ns               0.421 ns
port register spread, clk_core, slow       0.143 ns               0.166 ns
SRAM clock lead, slow                      0.970 to 1.178 ns      1.011 to 1.184 ns
SRAM clock lead, fast                      0.418 to 0.506 ns      0.433 to 0.505 ns
power, workload, typical corner            115.0 mW               114.9 mW
                                           (clock 36 mW)          (clock 36.0 mW)
IR drop at the TopMetal2 crossings         0.056% (VSS, 0.67 mV)  0.082% (VDD, 0.99 mV)
=========================================  =====================  =====================

The shift hold improved because the routed repair now times the capture
mode at the fast corner as well (see below). The setup figure and the
worst paths barely moved: the worst setup path still ends in a lane's
product sum (``g_lane[5].u_lane.read_q[62]`` to
``g_lane[5].u_lane.product_sum_q[15]``), and the worst hold is the register
port's input ``cfg_wdata[8]`` into ``u_config.line_length[8]`` at the fast
corner. The tree got shorter with the smaller spine (0.28 ns less
insertion). The IR drop rose with the denser current on fewer straps (38
and 39 TopMetal1 straps, from 39 and 40) and stays far under 3%.

The layout pictures (``runs/layout_placed.png``, placement density, and
``runs/layout_routed.png``, each lane's registers in a colour) were looked
at beside those of the first outline. The lane logic now reaches to within
about 20 to 40 um of the west and east core edges beside and between the
SRAMs, where the first outline left empty strips of about 100 um, and the
gap north of the spine's logic at the clock entry closed to a narrow
channel. The logic still sits in blobs at the placer's target density of
0.62, so that 46% utilization leaves about a quarter of the core empty.
The largest empty area is the south of the spine, between the two lower
lane channels, about 450 um wide and up to 850 um high, as before: the
reduction tree, score unit and update engine sit north of it, towards the
clock entry, the register port and the lanes' upper halves, and the south
edge carries only the test pins. The lanes' logic still keeps off the
outer half of each SRAM's pin edge, since the SRAM pins lie along the
inner part of that edge and the lane's registers cluster around the
channel's centre. Neither area holds a timing or routing problem: there
is no overflow, and the worst setup path lies inside a lane.

Scan enable and test mode
-------------------------

``scan_en`` was held by case analysis in both modes, so its tree to the
20,300 scan multiplexers was timed in neither. A third mode, ``capture``,
now keeps the shift mode's 25 MHz clocks in phase, its held test mode and
resets and its budgets, and frees ``scan_en`` with the scan ports' budget
of 12 ns (``constraints/colonsay_had_capture.sdc``, which sources the shift
SDC). The shift mode's own analysis is unchanged. ``test_mode`` stays held
in every mode, since it is static through a test, and both SDCs say so.
The sign-off configuration gives the shift and capture modes port entries
equal to the SDCs' budgets (scan ports 12 ns, pixel and score ports 3.2 ns,
register port 10 ns) and the test ports their functional entry (2.142 ns),
so only the clocks and resets fall to the catch-all entry.

The first sign-off timing of the new layout with the capture mode failed
hold in shift and capture by 32 ps at the fast corner (21 endpoints), on
the paths from the register port's holding register in ``clk_cfg`` into
the core's shadow registers in ``clk_core``: the tester clocks both in
phase, so these paths are synchronous there, while the functional mode
bounds them as crossings without a hold check and the flow repaired only
that mode. The routed repair now adds the capture mode at the fast corner
as a scene of its own (``flow/eco.tcl``), and the layout above passed.

``make scan-enable-report`` on the layout above::

    scan enable: 20300 scan enables behind 3695 buffers, 19 levels deep at most
    scan enable: slow corner, input at the port at 14.440 ns (its budget after the registers' mean clock), latest arrival 15.435 ns at u_config.hold[1]$_DFFE_PP_/SCE, 0.995 ns after the port, setup slack 26.207 ns
    scan enable: slow corner, earliest arrival 2.851 ns at u_config.cfg_rdata[11]$_DFF_PP0_/SCE, hold slack 0.655 ns
    scan enable: fast corner, input at the port at 13.061 ns (its budget after the registers' mean clock), latest arrival 13.506 ns at u_config.hold[1]$_DFFE_PP_/SCE, 0.445 ns after the port, setup slack 27.088 ns
    scan enable: fast corner, earliest arrival 1.251 ns at u_config.cfg_rdata[11]$_DFF_PP0_/SCE, hold slack 0.279 ns

The input reaches the port 12 ns after the registers' mean clock arrival
(2.44 ns slow, 1.06 ns fast), and the tree takes 0.995 ns (slow) and
0.445 ns (fast) from the port to its farthest scan enable. Its 3,695 cells
are the flow's repair buffers and inverter pairs, at most seven loads
each; the depth of 19 counts every inverter.

Sign-off with the release bars
------------------------------

The check lines of the run above::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  placement    3 of 3 items passed, 208 s
    PASS  bench        14 of 14 items passed, 210 s
    PASS  grid         7 of 7 items passed, 255 s
    PASS  antenna      1 of 1 items passed, 271 s
    PASS  crossings    9 of 9 items passed, 402 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  coverage     3 of 3 items passed, 557 s
    PASS  macros       7 of 7 items passed, 615 s
    PASS  electrical   28 of 28 items passed, 946 s
    PASS  parasitics   3 of 3 items passed, 953 s
    PASS  corners      15 of 15 items passed, 1080 s
    PASS  slack        51 of 51 items passed, 1083 s
    PASS  exceptions   3 of 3 items passed, 1780 s
    PASS  constrained  26 of 26 items passed, 1781 s
    PASS  clocks       24 of 24 items passed, 1782 s
    PASS  sdc          33 of 33 items passed, 1783 s
    PASS  power        4 of 4 items passed, 1845 s
    PASS  lvs          10 of 10 items passed, 2880 s
    PASS  drc          3 of 3 items passed, 3002 s
    PASS  gatesim      20 of 20 items passed, 3320 s
    PASS  routing      6 of 6 items passed, 3410 s
    PASS  ir           2 of 2 items passed, 3508 s
    PASS  mutants      2 of 2 items passed, 3765 s
    PASS  rtl          7 of 7 items passed, 4235 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL colonsay_had (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

DRC with the kit's extra rules
------------------------------

The extra rules ran once on the layout above, in a run of their own beside
the others (``signoff run signoff/colonsay_had.toml -j 7 -D decks=extra
--only drc --out build/signoff-drc-extra``, on CPUs 8 to 14, from 14:25).
The kit's deck runs in groups, each a KLayout run on one thread: the main
rules in three (front end, back end, wells) and the extra rules in six.
Each group's own log gives its markers and time:

==========  =========================================  ==============  ============
group       rules                                      markers         time (s)
==========  =========================================  ==============  ============
front       main: Activ, Cont, GatPoly, fillers,       0               1,287
            latch-up, thick gate oxide and others
back        main: metals and vias                      0               1,189
wells       main: NWell and nBuLay                     1,032           1,017
extra1      latch-up ``LU.a``                          0               1,678
extra2      latch-up ``LU.d``                          0               3,025
extra3      latch-up ``LU.d1``                         0               2,922
extra4      latch-up ``LU.c``, ``LU.c1``               0               7,912
extra5      90 rules: metal and via widths and         0               1,851
            spaces, fill shapes (``M1Fil`` to
            ``TM2Fil``), slots (``Slt``)
extra0      181 rules: seal ring, pSD, contact         0               11,128
            bars, wells, devices, pads, resistors,
            MIM, gate poly, fillers and others
==========  =========================================  ==============  ============

The run ended at 17:44 after 3 hours 19 minutes (11,936 s), with::

    PASS  drc          3 of 3 items passed, 11936 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 of the kit's rules, against 590 with the main rules alone, and
found no marker outside the SRAMs: the extra rules leave nothing to fix.
The density rules were not run, since the layout has no fill.

The 1,032 markers of the wells group are all of rule ``NW.b1`` (at least
1.8 um of PWell between NWells of different nets), and all lie inside the
four middle SRAMs (lanes 1, 2, 5 and 6), in strips 1.66 um wide and 73 um
tall that start at each SRAM's edge towards its back-to-back neighbour. The
same 1,032 markers stand in the wells report of the main-rule run above,
whose ``drc`` check passed, since it takes the SRAM, the kit's own layout,
as a black box and reads no marker inside it. They were not looked into
further: the top and bottom SRAMs, which have no such neighbour, show none,
so the cause may be how the deck joins the wells of two SRAMs 2 um apart.
This stands as a listed weakness of the floorplan's 2 um gap, not as a
fault that sign-off reports.
