Release 1.1: no wells marker at the SRAMs, a faster testbench
==============================================================

Release 1.1 changes two things against release 1.0 (745fbd2). The middle
SRAMs of each column stand 6 um apart instead of 2 um, which removes the
1,032 markers of the wells rule ``NW.b1`` from sign-off's DRC report, and
the testbench's ten runs take about half their former time. The RTL,
the constraints, the outline and every other flow setting are those of
1.0.

Wells markers at the middle SRAMs
---------------------------------

In every sign-off run of the 1.0 layout, the wells report
(``drc/wells.lyrdb``) held 1,032 markers of ``NW.b1`` (at least 1.8 um of
p-well between n-wells of different nets), 258 in each of the SRAMs of
lanes 1, 2, 5 and 6. Each marker is a strip 1.66 um wide and 73.34 um tall
in the SRAM's array half, between two of its column n-wells, which are
1.15 um wide at a pitch of 2.81 um. The top and bottom SRAMs had none.

Supplies first. A script counted the Via4 cuts of the 1.0 GDS over each
SRAM's Metal4 supply stripes: every SRAM, middle ones included, has 1,920
to 3,456 cuts from ``VDD!`` and 3,072 to 4,608 from ``VDDARRAY!`` up to the
Metal5 straps of VDD, and 6,528 from ``VSS!`` to those of VSS. Both supplies
of every SRAM therefore reach the same straps, and no supply connection
differs between the middle SRAMs and the others. The grid check, the IR
analysis and LVS judged the supplies rightly on 1.0.

Then the layout that the rules read. Sign-off's DRC reads its own flat copy
of the GDS (``drc/checked.gds``), in which the kit's SRAMs are black boxes.
In that copy, the top and bottom SRAMs keep only their pins, but inside the
middle SRAMs the array layers that face the neighbour 2 um away were kept:
1,040 n-well columns, 4,648 Metal1 and 5,408 Metal2 shapes, and no Activ,
contact or via. Without the taps that join them in the real layout, each
n-well column was a net of its own, so every p-well strip between two
columns broke ``NW.b1``. The real layout has no such marker: the kit's
wells rules on the flow's GDS, with the SRAMs' own layout, found none.

Each step was a run of the kit's NWell and nBuLay tables alone, or of
sign-off's DRC where its copy was needed:

===  ======================  =========================================  ==========
run  layout                  GDS read                                   ``NW.b1``
===  ======================  =========================================  ==========
A    1.0, gap 2 um           sign-off's copy, whole die                 1,032
B    1.0, gap 2 um           sign-off's copy, east column, deep mode    516
C    1.0, gap 2 um           sign-off's copy, east column, flat mode    516
D    1.0, gap 2 um           the flow's GDS, east column                0
E    1.0, gap 2 um           the flow's GDS, whole die (``make wells``)  0
F    gap 4 um                sign-off's copy (``--only drc``)           0
G    gap 6 um                sign-off's copy (``--only drc``)           0
===  ======================  =========================================  ==========

Runs B and C show that the markers do not come from the deck's handling of
the hierarchy. Runs D and E show that the chip's DRC on the real layout will
not report them, which corrects the integration notes of 1.0. Runs F and G
moved only the middle pair. Shapes of sign-off's copy inside the SRAM
outlines:

==============  ========  ========  ========
layer           2 um      4 um      6 um
==============  ========  ========  ========
NWell           1,040     0         0
Activ           0         0         0
Metal1          4,648     0         0
Metal2          5,408     417       315
Metal3          165       116       84
==============  ========  ========  ========

Both wider gaps ended with an empty wells report and clean front-end and
back-end reports. At 4 um the layout missed hold by 0.0025 ns at the fast
corner, from ``scan_in[6]`` straight into the scan input of
``u_tree.cycle_sum[25]`` (0.165 ns of clock skew against the port's reference
register), in all three modes. At 6 um it met setup by 0.795 ns and hold by
0.077 ns. The floorplan now takes 6 um, 2 um more than the smallest gap
seen to keep no n-well and equal to the SRAMs' halo to the cells beside
them. The lane channels shrink by 2 um to 721.45 um.

``make wells`` now runs the kit's wells rules on the whole GDS after the
sign-off command in ``make signoff``, since sign-off does not read the
SRAMs' own layout. ``make wells-fault`` fails it on two untapped n-wells
1.0 um apart.

Testbench time
--------------

The ten bench runs took 34.9 s and 39.1 s of sign-off's 40 s in the two
whole sign-offs of 1.0, each beside other work. Their simulated cycles are
almost all pixels at full rate: 160 cycles a pixel, plus 0.08 to 0.2% in the
five long runs, and the idle cycles, the 1,000-cycle stall and the 300-cycle
gaps included, add up to 0.3% of the 1,932,243 cycles. The reference model
takes about 1% of a run. The time went to Verilator's scheduling instead:
the clock's half period and the reset offsets were delays computed at run
time, which made Verilator schedule the whole design for ``#0`` delays, the
scoreboard's candidate functions built their queues at every core clock
edge, and the test thread woke in every cycle to poll its wait condition.
The bench now builds every delay from constant steps, keeps those queues in
the module and sleeps on an event between the edges that can end a wait
(``tb/README.rst``).

Measured with sign-off's bench check, the bench of 1.0 and the new one back
to back on the same four cores, the ten runs fell from 43.54 s to 22.97 s
(47%). A Verilator build by hand at its default optimization gains less,
30.50 s to 22.72 s (25%). The simulated cycles did not fall: every run
keeps its lines, since a line has at least 256 pixels, flags start in the
fifth line after a core reset, and each line serves the run's purpose. So
the aimed cut of 40% is met in sign-off's seconds, not in cycles. Each
run prints the same log as before, each of the 23 ``+inject`` cases the
same failure, and the four-state runs the same logs, and sign-off's
coverage (99.4% of lines, 98.8% of branches) and mutant figures (90%, 75%
of control mutants, the same eight survivors) are unchanged.

Whole sign-off in the developers' tree
--------------------------------------

With the floorplan change committed and the views renewed, the whole
sign-off ran on the 1.1 layout in the developers' tree on eight cores
(``signoff run signoff/colonsay_had.toml -j 8 --record``), which also wrote
``runs/signoff.csv``. It ended in ``SIGNOFF PASS`` after 72 minutes, 30
checks passed, with ``record`` not applicable as the run wrote the figures.
Its bench check ran the bench of 1.0, since the new bench was merged while
the run went on; the later checks that repeat the bench (gatesim,
mutants) ran the new one. The wells report (``drc/wells.lyrdb``) holds no
marker, and ``make wells`` found none in the whole GDS either. The scan
shift, four-state, model and wells checks passed on the same layout
(``tests/README.rst``).

==========================================  ====================  ====================
figure                                      1.0 (``runs/07``)     1.1, developers' run
==========================================  ====================  ====================
setup slack, func, slow                     +0.889755 ns          +0.795043 ns
hold slack, worst of all modes, fast        +0.078722 ns          +0.077123 ns
die area                                    6,041,934 um2         6,041,934 um2
cell area after routing                     1,989,693 um2         1,983,943 um2
utilization after routing                   46.1%                 46.0%
routed wire length                          5,355,765 um          5,365,083 um
power, workload, typical                    114.85 mW             114.76 mW
clock network power                         36.0 mW               36.2 mW
IR drop                                     0.082% (0.99 mV)      0.059% (0.70 mV)
placed cells, logic cells                   91,980, 68,944        90,379, 68,944
clk_core latency and skew (sign-off)        2.44 ns, 0.421 ns     2.68 ns, 0.453 ns
port register skew                          0.238 ns              0.238 ns
wells markers in sign-off's report          1,032                 0
model check, largest difference             0.039 ns, 0.025 ns    0.022 ns, 0.019 ns
coverage, lines and branches                99.4%, 98.8%          99.4%, 98.8%
mutants caught, all and control             90%, 75%              90%, 75%
bench simulation time                       34.9 s                41.0 s (bench of
                                                                  1.0, loaded machine)
==========================================  ====================  ====================

The setup slack moved by 0.095 ns and the clock latency by 0.24 ns as the
placer laid out the logic anew around the moved SRAMs. The bench time of
41.0 s, over the 40 s that the bench check is meant to stay under, is the
old bench on a machine that also ran the wells rules, the reports and a CI
run; it shows the margin that 1.0 lacked.

Release 1.1 from a clean checkout
---------------------------------

Release 1.1 is commit cb933d4. ``make signoff`` ran once on a fresh clone of
that commit, with an empty build folder, on eight cores (``THREADS=8
CPUS=0-7``), while the extra-rule DRC held six other cores. It built the
layout from synthesis to GDS and the views, ran the whole sign-off with the
release bars, then the own checks, the model check and the wells check. It
took 73.7 minutes in all and exited 0.

The sign-off ended in ``SIGNOFF PASS``: 31 checks passed and 3 had nothing
to judge. The ``rebuilt`` check found the committed views equal to the ones
this run built, and the ``record`` check found all 16 figures of
``runs/signoff.csv`` equal; every figure of the developers' run above came
out the same. The ten bench runs took 27.5 s (``rtl_simulation_s``), against
34.9 s in the release run of 1.0 and 41.0 s in the developers' run above,
both with the bench of 1.0. The check lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  bench        14 of 14 items passed, 134 s
    PASS  crossings    9 of 9 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 379 s
    PASS  placement    3 of 3 items passed, 402 s
    PASS  antenna      1 of 1 items passed, 411 s
    PASS  grid         7 of 7 items passed, 496 s
    PASS  coverage     3 of 3 items passed, 508 s
    PASS  parasitics   3 of 3 items passed, 603 s
    PASS  electrical   28 of 28 items passed, 605 s
    PASS  corners      15 of 15 items passed, 617 s
    PASS  slack        51 of 51 items passed, 618 s
    PASS  macros       7 of 7 items passed, 664 s
    PASS  exceptions   3 of 3 items passed, 1106 s
    PASS  constrained  26 of 26 items passed, 1108 s
    PASS  clocks       24 of 24 items passed, 1109 s
    PASS  sdc          33 of 33 items passed, 1110 s
    PASS  power        4 of 4 items passed, 1913 s
    PASS  lvs          10 of 10 items passed, 2020 s
    PASS  routing      6 of 6 items passed, 2090 s
    PASS  drc          3 of 3 items passed, 2361 s
    PASS  gatesim      20 of 20 items passed, 2441 s
    PASS  mutants      2 of 2 items passed, 2792 s
    PASS  ir           2 of 2 items passed, 2859 s
    PASS  rtl          7 of 7 items passed, 3418 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS colonsay_had: 31 passed; not applicable: frozen, levels, faults

The project's checks after it::

    scan shift: PASS, 8 chains, 40812 bits checked over 7638 cycles
    four state: PASS, 296 samples of five control outputs, none X or Z
    model check: PASS at the slow corner
    model check: PASS at the fast corner
    wells: PASS, 0 markers over 9 rules

The kit's extra rules ran once on the same layout in the developers' tree,
beside the release run (``signoff run signoff/colonsay_had.toml -j 6 -D
decks=extra --only drc --out build/signoff-drc-extra``, on CPUs 9 to 14,
from 22:03). It passed after 2 hours 53 minutes (10,413 s), 862 rules
with no marker, the wells group included. Each group's log gives its
markers and time:

==========  =========================================  ==============  ============
group       rules                                      markers         time (s)
==========  =========================================  ==============  ============
front       main: Activ, Cont, GatPoly and others      0               1,127
back        main: metals and vias                      0               1,047
wells       main: NWell and nBuLay                     0               988
extra1      latch-up ``LU.a``                          0               1,453
extra2      latch-up ``LU.d``                          0               2,789
extra3      latch-up ``LU.d1``                         0               2,753
extra4      latch-up ``LU.c``, ``LU.c1``               0               7,031
extra5      88 rules: metal and via widths and         0               1,792
            spaces, fill shapes, slots
extra0      179 rules: seal ring, pSD, contact bars,   0               9,820
            wells, devices, pads and others
==========  =========================================  ==============  ============

The density rules were not run. Metal fill and density stay the chip's, as
the integration notes say.
