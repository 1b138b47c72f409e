Release 2.0: lane state in the SRAM, a designed scan enable tree, a smaller outline
===================================================================================

Release 2.0 moves each lane's means, next means and band sums into its SRAM,
builds the ``scan_en`` tree in a flow stage of its own and recomputes the
outline at 46% of the smaller cell area. The ports, the register map, the
160 cycles a pixel, the latency of 167 cycles and every score and flag stay
as in release 1.1 (cb933d4), and the testbench is the locked one of 1.1.
The area baseline is ``runs/09_area_baseline.rst``, the scan enable tree
``runs/10_scan_enable_tree.rst``.

Lane state in the SRAM
----------------------

Release 1.1 held 1,552 bits of per-band state a lane in flip-flops. The
lane now keeps the active and the next means in two mean buffers of four
words each, which swap with the basis buffers, and the line's centred band
sums in eight words. The pixel is loaded raw from the assembly register at
the frame's load cycle and centred in place during the energy pass, in a
208-bit register that replaces the slice and the means. The sample is
centred once in the sample energy pass into a 208-bit register that
replaces the sample register. A 48-bit mean register, which loads only on
its own reads, takes the prefetched first mean word and every word that
lands while the read register still holds a basis word. The divider
restores each band sum from its centred sum and the mean it was centred
by, and writes the next means from the working register. The assembly
register, the working register and the two centred registers stay in
flip-flops for the reasons and cycle counts in the specification (lane
memory), which also gives the new map and slot table.

The model's memory-map functions and its ``memory_map`` and ``sram_port``
tests moved to the new map first. Working the slot table through at limits
and mode changes (``doc/design_review.rst``, release 2.0) found one fault,
B8: the scale writes, placed at cycles 13, 17, 21 and 25 of the frame after
a scale pass, met the divider's first read at cycle 17 when a line ended on
a scale pass and the next frame started a new step, as with 288-pixel lines
followed by 256-pixel lines. The port assertion fired and the next means of
bands 0 and 1 came out wrong. The scale writes now take cycles 10 to 13,
which no other slot of any frame uses. The locked bench never reaches that
case, nor a step that completes in a line's last frame, nor the deferred
read of mean word 1 when frames are 161 or 163 cycles apart after an
accumulation frame. The new directed test ``make stream-cases`` drives all
three against the model with the RTL's assertions on, and its fault case
undoes each fix in a copy of the lane (``tests/README.rst``).

Checks of the RTL, each on the release 2.0 RTL:

============================================  ==========================================
check                                         result
============================================  ==========================================
locked bench, ten runs (sign-off ``bench``)   pass, 160 cycles a pixel, latency 167
bench in four states (``bench-four-state``)   ten runs pass
model tests (``model-test``, ``-fault``)      6 pass and the listed miss of D7;
                                              21 faults caught
frames per line, 256 pixels, rank 8           241 needed, 238 update passes, as 1.1
directed stream cases and fault case          pass; each fault caught
coverage, lines and branches                  99.47%, 98.91% (1.1: 99.4%, 98.8%)
mutants caught, all and control               90%, 75%, eight survivors (1.1: the same)
equivalence, placed netlist against RTL       proved
============================================  ==========================================

The first synthesis of the new lane counted two uncovered lines more than
1.1, the four arms of a function's case statement that Verilator's coverage
never reports inside a continuous assignment; a part-select now picks the
mean. The eight surviving mutants were each applied by hand to a copy of
the release 2.0 RTL and passed all ten runs. One is new (27, lane 6's
centred sample rotating a whole turn in every update pass) and the others
are those of 1.1 under new numbers (``tb/README.rst``).

Area
----

``make synth-breakdown`` on release 1.1 and on release 2.0, the same
synthesis script and constraints:

=====================  ======================  ======================
figure                 1.1                     2.0
=====================  ======================  ======================
flip-flops             20,300                  15,612
cells                  72,353                  73,482
logic cells            68,944                  70,325
clock gates            1,563                   1,243
cell area              1,507,950 um2           1,337,678 um2
=====================  ======================  ======================

By unit, logic cells (flip-flops):

=====================  ======================  ======================
unit                   1.1                     2.0
=====================  ======================  ======================
eight lanes            56,469 (17,336)         57,902 (12,648)
one lane               6,970 to 7,150 (2,167)  7,171 to 7,394 (1,581)
update engine          3,135 (934)             3,159 (934)
score unit             3,734 (983)             3,688 (983)
reciprocal square      2,489 (185)             2,451 (185)
root
reduction tree         1,876 (348)             1,879 (348)
register file,         1,220 (514)             1,225 (514)
intake, frame
control, output,
synchronizers
=====================  ======================  ======================

Per lane, by register group (cells, flip-flops):

======================  ================  =======================
group                   1.1               2.0
======================  ================  =======================
assembly                226 (192)         226 (192)
slice and means         813 (384)         661 (208), centred pixel
next means              279 (192)         none
band sums               418 (272)         none
sample register         666 (192)         589 (208), centred sample
mean register           none              54 (48)
working register        425 (320)         474 (320)
other registers         4,156 (615)       4,886 (605)
shared by groups        460 (0)           700 (0)
lane                    7,444 (2,167)     7,591 (1,581)
======================  ================  =======================

The flip-flop acceptance of at most 16,000 is met with 15,612. The
logic-cell acceptance of at most 62,000 is not: 70,325, 2% more than 1.1.
The moved bits took out about 800 cells a lane in their own groups, as the
plan expected, but the SRAM access put about 1,200 back into the lane's
other logic: the write-data multiplexer grew from 473 to 753 logic cells a
lane with the centred-sum adders, the mean words and the working register's
words, the logic shared by the other registers from 1,437 to 1,804, the
address multiplexer from 101 to 163, and the divider gained the restoring
product of the sample count and the mean. The shared logic is the part that
feeds more than one of those registers. It holds the multiplier's carry-save
rows (928 cells), which feed both its sum and its carry register, and the
rounder's shifters (about 450), which 1.1 had too
(``runs/09_area_baseline.rst``). The decoding of the shared counters comes
to about 430 cells a lane. Three attempts:

#. The move itself, as planned: 72,327 logic cells and 15,612 flip-flops.
#. The next-mean writes sharing the working register's word multiplexer
   with the scale writes, mean words in 16-bit fields, and 18-bit centred-sum
   adders, the width that 32 samples need: 70,121, and 70,325 after the
   scale-write fix and the part-select.
#. Synthesis aimed at area (``-goal area``), to tell the mapping from the
   structure: 70,325 again, the same netlist, so the cells lie in the
   structure.

The rest of the lane is its multiplier, rounder and accumulator, which the
function needs, and the units outside the lanes are those of 1.1. The best
figure, 70,325 logic cells, stands in ``signoff/pending`` beside the placed
cells.

Layout
------

The outline follows from the synthesized cell area after the scan swap,
1,564,621 um2 (1,802,971 in 1.1), with 10% for the tree and repair, and
the SRAMs, at 46% and 1.6:1: a core of 2,930.88 x 1,829.52 um and a die of
2,951.04 x 1,852.20 um (5.47 mm2, 6.04 in 1.1). The SRAM columns, their pin
edges, the 6 um gap of the middle pair and the pin sides are those of 1.1.
The project's die width and height goals follow the new outline.

The first layout passed sign-off's ``slack`` check but failed
``electrical`` at one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer11597/X 313.1 fF (at most 300)

The net is the beat bus from the intake to lanes 0 to 2 (``beat_data[15]``),
about 0.9 mm long behind an ``sg13g2_buf_1``, which the flow's own
extraction put at 280 fF. The routed repair now leaves 15% of every
capacitance limit, resized that buffer and left setup and hold where they
were. A whole sign-off of that layout, before the scan enable tree, passed
every check but ``rebuilt`` and ``record``, which held the views and
figures of 1.1 (setup +0.602 ns, hold +0.060 ns, 88,983 placed cells,
99.2 mW).

The scan enable tree of ``runs/10_scan_enable_tree.rst`` then came in
unchanged. On this layout it holds 2,233 cells in 6 levels for 15,612 scan
enables (3,763 in 20 levels in 1.1), with 25.14 ns of capture setup slack
and 0.55 ns of hold slack at the fast corner from ``scan_en``.

Whole sign-off in the developers' tree
--------------------------------------

With the views, the supply feed points and the outline goals renewed, the
whole sign-off ran on the release 2.0 layout in the developers' tree on
eight cores (``signoff run signoff/colonsay_had.toml -j 8 --record``), which
also wrote ``runs/signoff.csv``. It ended in ``SIGNOFF PASS`` after 50
minutes, 30 checks passed, with ``record`` not applicable as the run wrote
the figures. The scan shift, four-state, model and wells checks and their
fault cases passed on the same layout (``tests/README.rst``). The layout was
built with ``make gds views CPUS=0-7 THREADS=8`` from the sources of
96881d7.

==========================================  ====================  ====================
figure                                      1.1 (``runs/08``)     2.0, developers' run
==========================================  ====================  ====================
flip-flops (scan flops)                     20,300                15,612
logic cells after synthesis                 68,944                70,325
placed cells                                90,379                87,941
scan enable tree                            3,763 cells, 20       2,233 cells, 6
                                            levels                levels
die                                         3,103.68 x            2,951.04 x
                                            1,946.70 um           1,852.20 um
die area                                    6,041,934 um2         5,465,916 um2
cell area after routing                     1,983,943 um2         1,700,536 um2
utilization after routing                   46.0%                 45.6%
setup slack, func, slow                     +0.795043 ns          +0.391041 ns
hold slack, worst of all modes, fast        +0.077123 ns          +0.076526 ns
setup slack, shift and capture, slow        18.46 ns              17.93 ns
power, workload, typical                    114.76 mW             97.19 mW
clock network power                         36.2 mW               29.3 mW
IR drop                                     0.059% (0.70 mV)      0.046% (0.56 mV)
routed wire length                          5,365,083 um          5,510,953 um
clk_core latency and skew (sign-off)        2.68 ns, 0.453 ns     2.77 ns, 0.359 ns
port register skew                          0.238 ns              0.209 ns
model check, largest difference             0.022 ns, 0.019 ns    0.013 ns, 0.010 ns
coverage, lines and branches                99.4%, 98.8%          99.5%, 98.9%
mutants caught, all and control             90%, 75%              90%, 75%
bench simulation time                       27.5 s (release run)  27.7 s
==========================================  ====================  ====================

Power fell by 15% and the clock network's share by 19%, with 4,688 fewer
flip-flops on the tree. The routed wire grew by 2.7% on a die 9.5% smaller:
the SRAM access adds wiring inside each lane, and the lane channels are
47 um lower. The functional setup slack fell from 0.795 to 0.391 ns. The five worst
paths now run from a lane's frame cycle counter to its SRAM write data,
through the slot decoding and the centred-sum adders (0.391 to 0.449 ns in
lanes 2 and 4), which release 1.1 did not have. As
``runs/10_scan_enable_tree.rst`` found on the 1.1 RTL, the clock tree
repair also no longer chases the unreachable ``clk_cfg`` ends of the old
repair-built scan enable net, which had upsized other paths on its way, and
stops at its aim. The margin is met at the slow corner with OCV and the
0.2 ns uncertainty::

    g_lane[2].u_lane.frame_cycle[3]  to  g_lane[2].u_lane.ram_write_data[54]   0.391 ns
    g_lane[4].u_lane.frame_cycle[1]  to  g_lane[4].u_lane.ram_write_data[27]   0.433 ns

Release 2.0 from a clean checkout
---------------------------------

Release 2.0 is commit 98f3f7c. ``make signoff`` ran once on a fresh clone of
that commit, with an empty build folder, on eight cores (``THREADS=8
CPUS=0-7``), while the extra-rule DRC held two other cores and a CI run of
the same commit six more. It built the layout from synthesis to GDS and the
views, ran the whole sign-off with the release bars, then the own checks,
the model check and the wells check. It took 70.7 minutes in all and exited
0.

The sign-off ended in ``SIGNOFF PASS``: 31 checks passed and 3 had nothing
to judge. The ``rebuilt`` check found the committed views equal to the ones
this run built, and the ``record`` check found all 18 figures of
``runs/signoff.csv`` equal; every figure of the developers' run above came
out the same. The ten bench runs took 29.1 s (``rtl_simulation_s``) on the
loaded machine. The scan shift (31,436 bits over 5,880 cycles, no
mismatch), four-state, model (0.013 ns and 0.010 ns) and wells (no marker)
checks passed. The check lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  bench        14 of 14 items passed, 233 s
    PASS  coverage     3 of 3 items passed, 376 s
    PASS  crossings    9 of 9 items passed, 419 s
    PASS  antenna      1 of 1 items passed, 424 s
    PASS  equiv        6 of 6 items passed, 439 s
    PASS  grid         7 of 7 items passed, 508 s
    PASS  placement    3 of 3 items passed, 509 s
    PASS  macros       7 of 7 items passed, 986 s
    PASS  parasitics   3 of 3 items passed, 1210 s
    PASS  electrical   28 of 28 items passed, 1210 s
    PASS  corners      15 of 15 items passed, 1216 s
    PASS  slack        51 of 51 items passed, 1216 s
    PASS  power        4 of 4 items passed, 1536 s
    PASS  exceptions   3 of 3 items passed, 1802 s
    PASS  constrained  26 of 26 items passed, 1804 s
    PASS  clocks       24 of 24 items passed, 1806 s
    PASS  sdc          33 of 33 items passed, 1806 s
    PASS  lvs          10 of 10 items passed, 2120 s
    PASS  gatesim      20 of 20 items passed, 2273 s
    PASS  drc          3 of 3 items passed, 2633 s
    PASS  ir           2 of 2 items passed, 2717 s
    PASS  routing      6 of 6 items passed, 2780 s
    PASS  mutants      2 of 2 items passed, 3001 s
    PASS  rtl          7 of 7 items passed, 3330 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

``.ci/run`` on a clean clone of the same commit, with an empty ``HOME`` and
``CPUS=9-14 THREADS=6``, passed in 19.9 minutes beside the release run,
with the stream cases and their fault case.

Extra-rule DRC
--------------

The kit's extra rules ran once on the release 2.0 layout in the developers'
tree, beside the developers' sign-off and then the release run
(``signoff run signoff/colonsay_had.toml -j 6 -D decks=extra --only drc
--out build/signoff-drc-extra20``, on CPUs 8 to 13, from 03:36). It passed
after 2 hours 18 minutes (8,301 s), 862 rules with no marker, the wells
group included::

    PASS  drc          3 of 3 items passed, 8301 s

==========  =========================================  ==============  ============
group       rules                                      markers         time (s)
==========  =========================================  ==============  ============
front       main: Activ, Cont, GatPoly and others      0               1,018
back        main: metals and vias                      0               1,105
wells       main: NWell and nBuLay                     0               744
extra1      latch-up ``LU.a``                          0               1,060
extra2      latch-up ``LU.d``                          0               2,065
extra3      latch-up ``LU.d1``                         0               2,390
extra4      latch-up ``LU.c``, ``LU.c1``               0               6,101
extra5      88 rules: metal and via widths and         0               1,693
            spaces, fill shapes, slots
extra0      179 rules: seal ring, pSD, contact bars,   0               7,745
            wells, devices, pads and others
==========  =========================================  ==============  ============

Not run
-------

Metal fill and the density rules are the chip's, as in earlier releases.
