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
endpoints within 0.3 ns of failing by unit and register group (run A).

=================================  =============================
figure (run A)                     value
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
``exceptions``) passes on run A.

The plan's estimate from 2.0.1's routed slack at 140 MHz (about -0.42 ns at
``result_q``, -0.40 ns at ``product_q``, -0.17 ns at the tree) is more
pessimistic than this measurement, because the flow's repair at 6.25 ns
upsizes and restructures these paths, which it left alone at 7.142 ns.
