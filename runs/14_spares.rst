Release 3.1: spare cells
========================

Release 3.1 designs spare cells into release 3.0's layout, so that a fault
found after first silicon can be mended by a metal-only ECO. The RTL, the
function, the locked testbench, the SDCs, both grades, the ports and pin
sides, the SRAMs and the grid are release 3.0's. The layout is built again
from synthesis with the spares in it.

Spare groups
------------

Each group holds 21 spare cells and the 7 tie cells that hold their inputs:

=======================  =====  ==================================================
cell                     count  why
=======================  =====  ==================================================
``sg13g2_sdfrbp_1``      2      a scan flop with reset, so that a used spare can
                                join a chain by metal
``sg13g2_nand2_1``       4      the commonest repair gates
``sg13g2_nor2_1``        4
``sg13g2_inv_1``         2
``sg13g2_a21oi_1``       2      an AND-OR in one cell
``sg13g2_o21ai_1``       2
``sg13g2_mux2_1``        2      a select without decoding
``sg13g2_xor2_1``,       1, 1   parity and compares
``sg13g2_xnor2_1``
``sg13g2_buf_4``         1      a long net
``sg13g2_tielo``         6      every other input, eight at most a tie
``sg13g2_tiehi``         1      the inverters and the buffer, so that each group
                                offers a 1 by metal
=======================  =====  ==================================================

``flow/spare_cells.tcl`` inserts 50 groups in the detailed placement
stage, after the scan stitch and the scan enable tree and before
legalization, and names every cell ``spare_<group>_<cell>_<index>``. It
finds the lanes and spine units by their register names and puts one group
at the register centroid of each lane (8) and of the slot decoder, the
reduction tree, the score unit, the update engine, the reciprocal square
root, the output queue, the intake, the register port and the reset and
crossing synchronizers (9). The other 33 go on a grid of 300 um tiles: each
tile offers the point, clear of the unit groups by 150 um, whose cell
density within 60 um lies nearest the core's mean (0.34) and between 0.1
and 0.75, and the tiles nearest that mean are taken. The spare flops are
clocked from the port net of ``clk_core``, or ``clk_cfg`` at the register
port, and for a grid group from the domain of the nearest register, with
reset held. Gates and ties are ``dont_touch``. The floorplan counts the 50
planned groups, 18,688 um2, so the outline grew from 2,955.84 x 1,859.76 um
to 2,965.92 x 1,867.32 um at 46%, within the locked die area of
6,060,000 um2.

Judged at placement
-------------------

Release 3.0's commit was placed again with the same tools and eight
threads for the comparison. With ideal clocks and the gates' lead, before
timing repair:

=====================================  ====================  ====================
figure, after detailed placement       release 3.0           release 3.1
=====================================  ====================  ====================
setup, func, slow corner               -0.480 ns (SRAM read  -0.114 ns (lane
                                       register), TNS        ``operand_a``), TNS
                                       -0.798 ns             -0.579 ns
cell density within 60 um of the       0.61                  0.67
lane groups, mean
of the unit groups, mean               0.60                  0.63
of the grid groups, mean               0.37                  0.40
highest density at a group             0.67                  0.70
=====================================  ====================  ====================

The densities are read at the groups' places in both placements
(``flow/spare_report.tcl`` with ``SPARE_PLACES`` on release 3.0's). A group
raises the density around it by 0.03 to 0.06 on average, and no window
passes 0.70. The placements differ as a whole with the outline, so the
setup figures are not the spares' cost alone. Release 3.0's SRAM read
registers lead the list there without the SRAM clock lead that the tree
adds, as in its own record.

The checks that read the netlist ran on the placed DEF with the spares in,
before the layout went on, at both grades
(``signoff run ... -D layout=build/flow/6_placed --only
equiv,rtl,structure,constrained``): ``equiv`` (6 of 6), ``rtl`` (7 of 7,
199 of 49,967 points resting on random runs, as before) and ``structure``
(7 of 7) passed. ``structure`` lists no constant output for the spares,
so no ``[[allow]]`` entry was needed (finding S3). ``constrained`` cannot run
on a placed DEF, since it extracts the routes, and ran on the first routed
layout at both grades with ``clocks`` and ``slack``: all passed, with the
100 spare flops as ordinary sinks (finding S2).

Spare report
------------

``make spare-report`` on the routed database passed: 50 groups of the
planned mix, every spare input on a tie of its group at its level, every
spare flop clocked from its domain's port, and each lane and unit within
41.3 um of a group. An excerpt::

    group                  cells  in use  x (um)     y (um)     width  height  density
    lane0                     28       0      660.5     1557.4   37.0    18.9  0.74
    slot_decoder              28       0     1526.4      801.4   40.8    18.9  0.70
    register_port             28       0     1479.0     1627.3   49.2    22.7  0.68

    lane3           1790 cells at   644.4   293.8, nearest group lane3            36.4 um,
        within 150 um: 2 a21oi_1, 1 buf_4, 2 inv_1, 2 mux2_1, 4 nand2_1, 4 nor2_1,
        2 o21ai_1, 2 sdfrbp_1, 1 xnor2_1, 1 xor2_1
    synchronizers     20 cells at  1426.3  1585.3, nearest group synchronizers     2.9 um,
        within 150 um: 4 a21oi_1, 2 buf_4, 4 inv_1, 4 mux2_1, 8 nand2_1, 8 nor2_1, ...

The layout picture in ``runs/layout_routed.png`` rings each group.

Sign-off of the layout
----------------------

The layout was signed off with ``make signoff SIGNOFF_BARS=--record``, the
two configurations in turn on eight threads each.
Both ended in ``SIGNOFF PASS`` with 30 checks each, and ``record`` wrote
their figures into ``runs/signoff.csv``. The project's own checks passed on
the layout: the scan shift (31,599 bits over 5,910 cycles, no mismatch),
four states (296 samples, none X or Z), the floorplan check on the final
database (100 spare flops left out of the chains), the spare report, the
model check (0.025 ns slow, 0.022 ns fast, against 0.05 ns) and the wells
rules.

=====================================  ==================  ==================
figure                                 160 MHz             140 MHz
=====================================  ==================  ==================
setup slack, func, slow corner         +0.360 ns           +1.252 ns
hold slack, fast corner                +0.081 ns           +0.081 ns
power on the sustained workload        113.6 mW            99.4 mW
clock network power                    35.7 mW             31.3 mW
IR drop                                0.046%              0.040%
placed cells, of them spares           91,269, 1,400       91,269, 1,400
logic cells, flip-flops at synthesis   71,420, 15,689      71,420, 15,689
routed wire length                     5,567,449 um        5,567,449 um
mutants, control mutants               26 of 30, 14 of 20  26 of 30, 14 of 20
lines, branches                        99.0%, 98.0%        99.0%, 98.0%
run time, peak memory of its           37 min, 22.4 GiB    36 min, 25.1 GiB
processes
=====================================  ==================  ==================

The machine's used memory reached 25.8 GiB in the first run, beside a CI
clone, and 41.3 GiB in the second, beside the DRC with the kit's extra
rules. The project's clock report gives ``clk_core`` an insertion delay of
2.405 ns (2.245 to 2.598) and a skew of 0.354 ns at the slow corner, with
15,613 registers, 98 of them spare flops; ``clk_cfg`` has 176 with two
spares. The SRAM clocks lead their lanes' registers by 0.941 to 1.086 ns
at the slow corner and 0.400 to 0.460 ns at the fast one.

DRC with the kit's extra rules ran once on this layout
(``signoff run signoff/colonsay_had_160.toml --only drc -D decks=extra``,
its own folder, four threads): 862 rules, no marker outside the SRAMs, in
5,190 s, with at most 18.5 GiB in its processes.

Release 3.0 against release 3.1
-------------------------------

======================================  ==========================  ==========================
figure                                  release 3.0 (run AH)        release 3.1
======================================  ==========================  ==========================
setup slack, slow corner, 160 MHz       +0.175 ns                   +0.360 ns
setup slack, slow corner, 140 MHz       +1.067 ns                   +1.252 ns
hold slack, fast corner                 +0.079 ns                   +0.081 ns
placed cells, sign-off count            89,947                      91,269 (1,400 spares)
spare groups                            none                        50
power, 160 MHz (140 MHz)                109.8 mW (96.0 mW)          113.6 mW (99.4 mW)
clock network power, 160 MHz            32.4 mW                     35.7 mW
IR drop, 160 MHz (140 MHz)              0.088% (0.077%)             0.046% (0.040%)
routed wire length                      5,540,530 um                5,567,449 um
die                                     2,955.84 x 1,859.76 um      2,965.92 x 1,867.32 um
sign-off run time                       35 min, both side by side   37 and 36 min, in turn
======================================  ==========================  ==========================

The 100 spare flops and the tree branches that reach them add 3.3 mW of
clock power at 160 MHz. The IR drop fell because the taller die takes one
more row of the chip's assumed supply feed points (703 a rail against 657).

Release 3.1 from a clean checkout
---------------------------------

Release 3.1 is commit 5c0a123. ``make signoff THREADS=8 CPUS=0-7`` ran on a
fresh clone of that commit with an empty build folder. It built the layout
from synthesis to the GDS and the views, ran the two configurations in turn
with the release bars, then the own checks, and passed in 55.6 minutes.
A CI clone shared the machine during the first sign-off. The check lines of
``colonsay_had_160`` (those of ``colonsay_had`` are the same checks, all
passing)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  bench        14 of 14 items passed, 69 s
    PASS  crossings    9 of 9 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  placement    3 of 3 items passed, 182 s
    PASS  grid         7 of 7 items passed, 207 s
    PASS  antenna      1 of 1 items passed, 220 s
    PASS  parasitics   3 of 3 items passed, 265 s
    PASS  electrical   28 of 28 items passed, 266 s
    PASS  slack        51 of 51 items passed, 272 s
    PASS  corners      15 of 15 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  macros       7 of 7 items passed, 322 s
    PASS  exceptions   3 of 3 items passed, 517 s
    PASS  constrained  26 of 26 items passed, 517 s
    PASS  clocks       24 of 24 items passed, 518 s
    PASS  sdc          33 of 33 items passed, 518 s
    PASS  power        4 of 4 items passed, 567 s
    PASS  drc          3 of 3 items passed, 995 s
    PASS  rtl          7 of 7 items passed, 1022 s
    PASS  routing      6 of 6 items passed, 1033 s
    PASS  gatesim      20 of 20 items passed, 1128 s
    PASS  lvs          10 of 10 items passed, 1157 s
    PASS  ir           2 of 2 items passed, 1396 s
    PASS  mutants      2 of 2 items passed, 1440 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS colonsay_had_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS colonsay_had: 31 passed; not applicable: frozen, levels, faults

``lock`` passed, ``rebuilt`` found the committed views equal to the ones
the run built, and ``record`` found all 18 figures equal to
``runs/signoff.csv``, so the layout came out as in the developers' run. The
sign-off at 160 MHz held at most 24.7 GiB in its processes, with the
machine at 28.8 GiB beside the CI clone, and the one at 140 MHz 23.9 GiB,
with the machine at 24.2 GiB. The own checks that followed passed: scan
shift, four states, the floorplan check, the spare report, the model check
and the wells rules (no marker over 9 rules).

