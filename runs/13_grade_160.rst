Release 3.0: the 160 MHz grade
==============================

Release 3.0 closes a new layout at ``clk_core`` 6.25 ns (160 MHz) with
release 2.0.1's function, and signs the same layout off against the
requirements' 140 MHz as well. This record starts from the measurement of
2.0.1's function at 6.25 ns, before any RTL change, and follows each change
through placement to sign-off.

Measured first
--------------

Commit 0ceb3a0 holds release 2.0.1's RTL with its patches applied and the
functional SDC at the 160 MHz grade. Synthesis, scan insertion, placement
and the whole flow ran on it unchanged, with scan flops, clock gates, 5% OCV
and 0.2 ns setup uncertainty in, and ``make flow-groups`` sorted the setup
endpoints within 0.3 ns of failing by unit and register group (run AA).

=================================  =============================
figure (run AA)                     value
=================================  =============================
cells after synthesis              74,605
logic cells (without buffers,      72,213
ties)
flip-flops                         15,829
clock gates                        1,267
placed setup slack, ideal clocks   -0.279 ns, 6 endpoints fail
routed setup slack (sign-off,      -0.065 ns, 18 endpoints fail,
slow corner)                       TNS -0.480 ns
routed hold slack (fast corner)    +0.069 ns
=================================  =============================

After detailed placement, before any timing repair and with ideal clocks,
six endpoints fail and 929 lie within 0.3 ns. The 896 SRAM read endpoints
among them (``read_q``, ``mean_hold``, at -0.069 ns) are timed there without
the SRAM clock lead, which the clock tree adds (1.06 to 1.31 ns at this
period), so they are not counted as a group to fix::

    lane     operand_a                  3 failing     4 near   -0.279
    lane     result_q                   1             9        -0.078
    lane     mean_hold                  1           384        -0.069
    lane     read_q                     1           512        -0.069
    lane     divide_remainder           0             6        +0.056
    score    score_data                 0             2        +0.127
    score    accumulator                0             9        +0.156
    lane     product_q                  0             2        +0.236
    tree     cycle_sum                  0             1        +0.292

The routed layout of the same run, timed with sign-off's extracted
parasitics at the slow corner (the same 18 endpoints and -0.065 ns as
sign-off's ``slack`` check), gives the groups that the RTL changes aim at.
Each row names the worst path's start, its cell stages and the fix:

==========================  ======  ====  ====================================  ====================================
group                       worst   fail  worst path                            fix
==========================  ======  ====  ====================================  ====================================
lane ``result_q``           -0.065  4     ``read_q`` through the half select    one carry-save row and a
                                          and the 32-bit accumulation add, 33   parallel-prefix adder, half select
                                          stages                                from registered bits (finding B1)
lane ``operand_a``          -0.049  9     ``update_cycle`` through the pass     decode once in the spine, with the
                                          decode, the operand select and the    selects from the control word
                                          rounder's carry, 31 stages
lane ``ram_write_data``     -0.039  1     ``frame_cycle`` through the slot      decode once in the spine
                                          decode and the write-data
                                          multiplexer, 34 stages
tree ``cycle_sum``          -0.030  3     ``product_q`` through the             first adder level ahead of the
                                          eight-input tree and the              logic-free tree input register
                                          accumulator, 30 stages
score ``score_data``        -0.009  1     ``step`` through the norm scale       parallel-prefix adder and compare
                                          product, the sum and the clamp, 30
                                          stages
lane ``divide_remainder``   +0.014  0     ``mean_hold`` through the divider's   decode once (its enables)
                                          restoring subtract, 26 stages
score ``accumulator``       +0.019  0     as ``score_data``                     as ``score_data``
rsqrt ``partial``           +0.038  0     ``step`` through the Newton           parallel-prefix adder
                                          product's add, 29 stages
lane ``ram_address``        +0.087  0     ``update_cycle`` through the address  decode once
                                          multiplexer, 20 stages
lane ``product_q``          +0.116  0     ``product_sum_q`` through a bare      parallel-prefix adder (finding B2)
                                          32-bit ripple add, 31 stages
output ``queue``            +0.138  0     ``m_score_tready`` into the queue     kept, and watched
                                          and its gates, 13 stages
==========================  ======  ====  ====================================  ====================================

The worst paths in full are in ``build/flow/reports/groups_10_eco.rpt``,
which ``make flow-groups`` writes for the placed database and which the
same script writes for a routed one (``REPORT_STAGE``, ``REPORT_SPEF``).
Hold at the fast corner passes (+0.069 ns), and every other timing check of
sign-off (``clocks``, ``electrical``, ``sdc``, ``constrained``,
``exceptions``) passes on run AA.

The plan's estimate from 2.0.1's routed slack at 140 MHz (about -0.42 ns at
``result_q``, -0.40 ns at ``product_q``, -0.17 ns at the tree) is more
pessimistic than this measurement, because the flow's repair at 6.25 ns
upsizes and restructures these paths, which it left alone at 7.142 ns.

The runs
--------

Each run below is the whole flow from synthesis to the routed repair, timed
by sign-off's timing checks of ``signoff/colonsay_had_160.toml`` (``make
signoff-timing``). The setup figure is sign-off's worst setup or recovery
slack in the functional mode at the slow corner, the hold figure its worst
hold slack at the fast corner. Every run kept the other timing checks
(``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``)
passing.

====  ============================================  =======  =======  ======================================
run   change                                        setup    hold     limiting group after routing
====  ============================================  =======  =======  ======================================
AA    2.0.1's function and flow at 6.25 ns          -0.065   +0.069   lane ``result_q`` (18 endpoints fail)
AB    clock gates timed at their earlier clock,     +0.040   +0.081   lane ``result_q``
      SRAM lead bounds from the Liberty
AC    SRAM read data no longer buffered (L15)       -0.068   +0.079   lane ``result_q`` (4 fail)
AD    control decoded once in the spine             +0.184   +0.077   tree ``cycle_sum`` (+0.183)
AE    prefix adders in the multiplier and the       +0.104   +0.084   lane ``product_sum_q`` (+0.102)
      accumulation, tree's first level ahead of
      its input register
AF    one pass copy in the update engine,           -0.013   +0.079   lane ``ram_write_data`` from
      synthesis aimed at the multiplier's first                       ``init_done`` (1 fails)
      stage
AG    routed repair aimed at 0.25 ns                -0.013   +0.079   as AF
AH    routed repair aimed at 0.4 ns                 +0.175   +0.079   recovery at the update engine's
                                                                      ``copy_samples``; data +0.226
====  ============================================  =======  =======  ======================================

Run AB is run AA's RTL with two flow changes. Until the clock tree is built,
each clock gate's clock pin takes the lead that the tree gives it over its
registers as a negative ideal latency (1.2 ns for the lane and update engine
gates, 0.3 ns for the synthesized ones, measured on run AA: 1.22 to 1.44 ns
and 0.31 to 0.35 ns). The clock tree stage checks each SRAM's clock lead
against bounds from the Liberty (``flow/sram_lead.py``). The gain of run AB
over run AA is within the run-to-run spread, which runs AB and AC show to be
about 0.1 ns on the same RTL.

Run AC takes run-time copies of the SRAM's Liberty with ``A_DOUT``'s
capacitance limit at 0.064 pF (finding L15). Before it, repair put a buffer
on every one of the 512 read data pins. The read paths' placed slack, before
the tree's lead, went from -0.069 to +0.177 ns.

Judged at placement
~~~~~~~~~~~~~~~~~~~

Each RTL change was first judged after detailed placement (``make
flow-groups``, ideal clocks with the gates' lead, before timing repair),
with the worst path of each group before and after:

=========================  ==============================  ==============================
group                      before                          after
=========================  ==============================  ==============================
decode once (AA to AD)
lane ``operand_a``         -0.279 ns, 3 fail               out of the 0.3 ns list
lane ``result_q``          -0.078 ns                       -0.012 ns
lane ``ram_write_data``    within 0.3 ns after routing     out of the 0.3 ns list
prefix adders (AD to AE)
lane ``result_q``          -0.012 ns                       out of the 0.3 ns list
lane ``product_q``         +0.283 ns                       out of the 0.3 ns list
tree ``cycle_sum``         +0.039 ns                       out of the 0.3 ns list
lane ``product_sum_q``     out of the 0.3 ns list          -0.097 ns
synthesis aim (AE to AF)
lane ``product_sum_q``     -0.097 ns                       +0.259 ns
lane ``product_carry_q``   -0.095 ns                       +0.239 ns
=========================  ==============================  ==============================

After run AD the routed layout had one group within 0.3 ns, the tree
(+0.183 ns). The prefix adders of run AE took the tree, ``result_q`` and
``product_q`` out of that list, but the multiplier's first stage, from the
SRAM read register through the operand select into the carry-save rows,
became the limit (+0.102 ns routed). Synthesis then aims that group alone
0.3 ns inside the period (``tools/synth.tcl``), which cost 119 logic cells.

Runs AF and AG show the gap between the routed repair's nominal extraction
and sign-off's slow corner, which takes the wires' capacitance 1.12 times.
The failing path runs from ``g_lane[1].u_lane.init_done``, a flip-flop of
the smallest size driving 210 fF at a 1.08 ns slew, through an
``a221oi_1`` that drives 61 fF at 1.25 ns. The repair read it above
0.25 ns, sign-off 0.013 ns short. Aiming the routed repair at 0.4 ns (run
AH) met it.

What was not merged
~~~~~~~~~~~~~~~~~~~

The score unit's compares, the output queue and the reciprocal square root
were also rewritten (a parallel-prefix compare with a registered select, a
queue of three slots whose data no longer waits for ``m_score_tready``, and
prefix adders in the reciprocal square root). Their paths do not demand it
after decoding once: on run AH, sign-off's routed slack is +0.367 ns at
``score_data``, +0.374 ns at the score accumulator, +0.420 ns at the
reciprocal square root and more than 0.5 ns at the queue and
``m_score_tready``, so these three stay as they were. With them in, on the
RTL before run AE, sign-off's mutant check also caught 25 of 30, below its bar
of 26: one survivor sat in a bit of the new compare that the locked bench
never reaches, and no bench that sign-off counts at a release could be
added for it.

Synthesis
~~~~~~~~~

=================================  ===========  ===========  ===========
figure                             run AA        run AD        run AH
=================================  ===========  ===========  ===========
cells                              74,605       73,041       74,255
logic cells (without buffers,      72,213       70,227       71,420
ties)
flip-flops                         15,829       15,931       15,689
clock gates                        1,267        1,247        1,250
=================================  ===========  ===========  ===========

Run AH's 71,420 logic cells and 15,689 flip-flops are within the release's
acceptance of 72,000 and 16,600. Decoding once saved 1,986 logic cells
against the plan's estimate of about 4,000: ``make synth-breakdown`` counts
166 cells a lane of decoding in the lane's shared group (579 a lane with
only the counters and broadcast registers in their fan-in), against the
review's estimate of about 430 (finding C1), and the decoder adds 554. The
prefix adders hold their span nets, which costs about 72 cells a 32-bit
adder, since synthesis would otherwise fold them back into chains where its
estimate sees time.

Sign-off of the layout
----------------------

Run AH's layout was signed off in full with both configurations side by
side (``--record``), on eight threads each: ``SIGNOFF PASS`` for
``colonsay_had_160`` and for ``colonsay_had``, 30 checks each, with
``record`` writing the figures into ``runs/signoff.csv``. The project's
own checks passed on it: the scan shift (31,599 bits over 5,910 cycles,
no mismatch), four states (296 samples, none X or Z), the floorplan check
on the final database (every chain traced, 1,961 flops a chain and 1,962
on chain 7, with up to 110 buffers, 141 delay cells and 14 inverters in
a chain), the
model check (0.034 ns slow, 0.026 ns fast, against 0.05 ns) and the wells
(no marker over 9 rules, 654 s).

=====================================  ==================  ==================
figure                                 160 MHz             140 MHz
=====================================  ==================  ==================
setup slack, func, slow corner         +0.175 ns           +1.067 ns
hold slack, fast corner                +0.079 ns           +0.079 ns
power on the sustained workload        109.8 mW            96.0 mW
clock network power                    32.4 mW             28.4 mW
energy a pixel                         109.8 nJ            109.7 nJ
IR drop                                0.088%              0.077%
placed cells, logic cells              89,947, 71,420      89,947, 71,420
routed wire length                     5,540,530 um        5,540,530 um
mutants, control mutants               26 of 30, 14 of 20  26 of 30, 14 of 20
lines, branches                        99.0%, 98.0%        99.0%, 98.0%
=====================================  ==================  ==================

The project's clock report on the routed database gives ``clk_core`` an
insertion delay of 2.575 ns (2.266 to 2.820) and a skew of 0.555 ns at the
slow corner, 1.125 ns and 0.291 ns at the fast one. The SRAM clocks lead
their lanes' registers by 0.966 to 1.058 ns at the slow corner and 0.411 to
0.452 ns at the fast one, above the bound of 0.747 ns that the clock tree
stage holds them to at the tree's own estimate (1.087 to 1.205 ns there).

DRC with the kit's extra rules ran once on this layout
(``signoff run signoff/colonsay_had_160.toml --only drc -D decks=extra``,
its own folder, four threads): 862 rules, no marker outside the SRAMs, in
4,492 s. A clean clone of commit 6d09172 ran ``make ci`` in 16.5 minutes
on seven cores and passed.

Release 3.0 from a clean checkout
---------------------------------

Release 3.0 is commit d37a1f3. ``make signoff THREADS=8 CPUS=0-7`` ran on a
fresh clone of that commit with an empty build folder, and nothing else ran
on the machine. It built the layout from synthesis to the GDS and the views,
ran both configurations side by side with the release bars, then the own
checks, and exited 0 after 35 minutes. Both configurations ended in
``SIGNOFF PASS`` with 31 checks passed and 3 with nothing to judge; the
lock passed, ``rebuilt`` found the committed views equal to the ones the
run built, and ``record`` found all 18 figures of ``runs/signoff.csv``
equal, so the layout came out as in run AH. The check lines of
``colonsay_had_160`` (those of ``colonsay_had`` are the same checks, all
passing)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  bench        14 of 14 items passed, 83 s
    PASS  crossings    9 of 9 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  placement    3 of 3 items passed, 233 s
    PASS  grid         7 of 7 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 295 s
    PASS  antenna      1 of 1 items passed, 375 s
    PASS  macros       7 of 7 items passed, 388 s
    PASS  parasitics   3 of 3 items passed, 397 s
    PASS  electrical   28 of 28 items passed, 398 s
    PASS  slack        51 of 51 items passed, 436 s
    PASS  corners      15 of 15 items passed, 436 s
    PASS  constrained  26 of 26 items passed, 605 s
    PASS  exceptions   3 of 3 items passed, 606 s
    PASS  clocks       24 of 24 items passed, 606 s
    PASS  sdc          33 of 33 items passed, 606 s
    PASS  routing      6 of 6 items passed, 890 s
    PASS  lvs          10 of 10 items passed, 1033 s
    PASS  power        4 of 4 items passed, 1061 s
    PASS  drc          3 of 3 items passed, 1243 s
    PASS  gatesim      20 of 20 items passed, 1281 s
    PASS  rtl          7 of 7 items passed, 1293 s
    PASS  ir           2 of 2 items passed, 1511 s
    PASS  mutants      2 of 2 items passed, 1539 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS colonsay_had_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS colonsay_had: 31 passed; not applicable: frozen, levels, faults

The own checks that followed passed: scan shift (31,599 bits over 5,910
cycles), four states, the floorplan check on the final database, the model
check at both corners and the wells rules (no marker).

An earlier release run of the same commit did not finish. The kernel's
out-of-memory killer stopped ``colonsay_had_160``'s sign-off after its
``crossings`` check, while the extra-rule DRC, a CI clone and both sign-offs
shared the machine's 48 GB. ``colonsay_had`` passed in that run with the
release bars. The run was repeated from a fresh clone, alone, as above.
