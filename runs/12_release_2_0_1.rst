Release 2.0.1: the threshold floor by ECO on release 2.0
=========================================================

Release 2.0.1 adds ``FLOOR`` (address 5, RW, reset 0, 31 bits) to release
2.0 (98f3f7c): a pixel is flagged only when its score also exceeds it
(``doc/specification.rst``, ``doc/interface.rst``). Release 2.0 stays
frozen. Its RTL and testbench are locked, and ``make gds`` still rebuilds
its routed database from its own scripts. The change is made as an ECO on
that database: patches in ``eco/`` that make applies to a copy of the RTL,
model and testbench, and two layout stages that edit, place, route and
repair on release 2.0's routed database with every start cell locked. The
verification of the patches is in ``eco/README.rst``.

.. image:: layout_eco.png
   :width: 600
   :alt: release 2.0.1 layout, new cells in red

The picture (``make eco-picture``) shows the routed layout of release 2.0.1
with the cells that the ECO added in red, each drawn 4 um larger than it
is so that it shows at this scale. Most stand in the spine beside the
register port, the score unit and the intake.

The ECO stage
-------------

``eco/eco_patch.py`` reads release 2.0's synthesized netlist, the patched
RTL's synthesized netlist (2.0's synthesis script on the patched copy) and
the routed netlist. It copies the fan-in cones of the 217 new registers and
of the 34 registers whose next state the patch changes
(``eco/changed_registers.txt``: ``cfg_ack``, ``write_wait``, ``dirty`` and
``cfg_rdata[30:0]``), and reuses every net that the routed database already
carries. Nets are matched by their values over 4,096 random states of the
registers, ports and SRAM outputs, since synthesis of the patched RTL
restructured logic that the patch does not touch (21,885 register pins,
mostly in the lanes, differ in structure from release 2.0's netlist).
``eco/eco_floor.tcl`` then, on release 2.0's routed database:

- places the new cells at the mean of what they connect to and legalizes
  them with every start cell locked, and puts a new cell that feeds an old
  register beside it
- joins old nets only where they have room under the fanout limit of 8, and
  gives the new sinks of a full net buffers of their own from its driver
- hangs each new clock pin at the depth of the old sinks of its tree. A
  full gated tree gets copies of its gate (same enable, at the gate's own
  depth) and every new gate drives its flops through a buffer, so no gated
  net has more than 8 sinks (E3). The clock latency matching of the 2.0
  flow is not rerun (E2)
- holds every new gate open from the nets that hold the old gates open in
  test mode (E3), hangs the 217 new scan enables on the ``scan_en`` tree
  with new leaf buffers, and stitches the new flops into the chains. The
  clk_cfg flops go into chain 7's clk_cfg segment, whose first 36 core
  flops move to the heads of chains 0 and 1, and the core flops go in
  groups to the nearest core link of each chain, so the chains stay
  balanced
- removes what no longer drives anything, routes the changed nets
  incrementally and saves the database. ``eco/eco_repair.tcl`` repairs
  timing with the start cells locked and marked not to be touched, routes,
  fills and checks that no start cell moved, changed size or changed its
  placement status

The flag bit ``score_data[31]`` is not copied from the patched netlist.
There the floor compare is folded into the flag's own compare as a ripple
over 31 bits, which missed setup by 0.232 ns at sign-off (run W below). The
register keeps release 2.0's data cone instead, ANDed with a
parallel-prefix compare of the score and ``FLOOR``, or the limit step, which
loads that bit with the limit's top bit. ``eco_patch.py`` holds the result
to the patched netlist's flag over the same 4,096 random states, and
sign-off's ``equiv`` check proves it.

Runs
----

=====  =======================================  ========  ========  ========================================
run    layout                                   setup     hold      result
=====  =======================================  ========  ========  ========================================
W      cones as synthesized, gate copies        -0.232    +0.031    setup miss on the flag; 198 clock pins
       driving flops directly                                       over 150 ps of slew; clk_cfg port skew
                                                                    0.650 ns (at most 0.6); 18 newly read
                                                                    ``cfg_wdata`` ports without an input
                                                                    buffer; bench, coverage, mutants and
                                                                    gatesim failed on the locked bench (E1)
X      flag gated by its own compare, buffers   +0.321    +0.105    ``SIGNOFF PASS``, 31 checks
       behind new gates, input buffers
=====  =======================================  ========  ========  ========================================

Setup is at the slow corner with 5% OCV and 0.2 ns of uncertainty, hold at
the fast corner, in every mode. Run W's setup miss was the ripple compare
(``u_score.complement[1]`` to ``u_score.score_data[31]``, 25 stages, 6.2 ns
of logic). The flow's repair, with a setup margin of 0.4 ns and logic
rebuilt, left it at -0.06 ns on nominal extraction. The gated flag moved
the worst path to release 2.0's own flag cone, ``u_score.step[0]`` to
``u_score.score_data[31]``, at +0.321 ns. The clock slew came from the
``sg13g2_slgcp_1`` gates driving eight flops each (380 ps), and the skew
from those gates hung one level above the clk_cfg flops.

Run X, ``signoff run signoff/colonsay_had_eco.toml --record`` on commit
000e24e:

::

    PASS  frozen       7 of 7 items passed, 558 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  slack        51 of 51 items passed, 497 s
    PASS  clocks       24 of 24 items passed, 763 s
    PASS  drc          3 of 3 items passed, 1713 s
    PASS  lvs          10 of 10 items passed, 1287 s
    PASS  ir           2 of 2 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 1755 s
    SIGNOFF PASS colonsay_had_eco: 31 passed; not applicable: levels, faults, record

Frozen figures
--------------

=========================  ======  ======
figure                     goal    run X
=========================  ======  ======
cells added                1,600   1,027
cells removed              60      39
cells moved                0       0
cells resized              0       0
nets rerouted              2,600   1,664
=========================  ======  ======

The goals come from the ECO's estimate: the edits add about 650 cells and
remove about 50, and the repair round adds up to about 900 buffers. Ports,
pins, pin order, outline, placement and clock tree are kept, with the
removed cells (the old read and acknowledge decoding of the register port,
and the hold buffers of the scan links that moved) and the new registers,
gates and clock buffers under ``except``. The cells added, by kind, from
the final DEF: 221 cells of the copied cones, 217 registers, 158 of the
flag compare, 31 ties, 20 input buffers (``cfg_wdata[30:11]``, which
release 2.0 left unread), 4 synthesized gates, 20 gate copies, 30 clock
buffers, 87 buffers of the ``scan_en`` and ``test_mode`` trees and of full
nets, and 239 buffers of the repair round, 145 of them for hold.

Scan chains, before and after: 1,951 or 1,952 flops each, then 1,979,
1,979, 1,979, 1,979, 1,978, 1,979, 1,978 and 1,978. The edit stage runs in
about a minute and a half and the repair stage in about two, on eight
threads.

Own checks on the layout
------------------------

============================================  ==========================================================
check                                         result on the release 2.0.1 layout
============================================  ==========================================================
scan shift, every chain (``eco-own-checks``)  PASS, 8 chains, 31,867 bits checked over 5,961 cycles
four states (``eco-own-checks``)              PASS, 296 samples of five control outputs, none X or Z
chains of the routed database                 PASS, each flop on one chain, balanced, in the stitching
(``eco-check-chains``)                        report's order; its fault case fails as it should
floorplan (``eco-check-floorplan``)           every item passes but the chain items, which are waived
                                              (see below)
wells on the whole GDS (``eco-wells``)        PASS, 0 markers over 9 rules
Liberty model check (``eco-model-check``)     PASS, largest difference 0.049 ns (slow) and 0.037 ns
                                              (fast), both at ``cfg_wdata[12]``
============================================  ==========================================================

The floorplan check traces chains through buffers and delay cells. On a
routed database it stops at the inverter pairs that the routed repair of
release 2.0 put on some scan links, so its chain items fail there on
release 2.0's own routed database as well (chain 2 reads 0 flops). It is
a check of the placed stage, which an ECO does not have. It is run on the
ECO's routed database before fill, and its outline, SRAM, keep-out, pin,
layer, scan flop, ``scan_en`` tree and clock gate items pass. Its ten chain
items are waived there by name, and ``make eco-check-floorplan`` fails on
any other finding (seen with the floorplan fault case: a flipped SRAM,
cells in the SRAM halos and a scan enable fanout of 16).
``eco/check_chains.tcl`` stands in for the chain items: it follows inverter
pairs too, and passes on the layouts of both releases.

Release 2.0 against release 2.0.1
---------------------------------

=================================  ===================  ===================
figure                             release 2.0          release 2.0.1
=================================  ===================  ===================
cells after synthesis              73,482               74,177
logic cells after synthesis        70,325               70,899
flip-flops                         15,612               15,829
clock gates after synthesis        1,243                1,267
placed cells                       87,941               88,929 (computed)
setup slack, slow corner           +0.391 ns            +0.321 ns
hold slack, fast corner            +0.077 ns            +0.105 ns
power, typical corner              97.19 mW             97.56 mW
power of the clock network         29.3 mW              29.5 mW
IR drop                            0.046%               0.046%
routed wire length                 5,510,953 um         5,696,410 um
sign-off run, release run          26 min               27 min
=================================  ===================  ===================

Release 2.0.1's placed cells in this table are computed from release 2.0's
count and the ECO's cells added. Sign-off's own count on release 2.0.1's
layout is 88,944.

Release 2.0's figures are those of its release run
(``runs/11_release_2_0.rst``), which the release run of 2.0.1 repeated.
Release 2.0.1's are run X's, which its release run repeated. The sign-off
times are those of the release run of commit 3494a93.

Release run
-----------

Release 2.0.1 is commit 3494a93. ``make signoff`` ran once on a clean
checkout of it with an empty build folder (CPUs 0 to 7, eight threads),
started at 19:25. It rebuilt release 2.0's layout and views from
synthesis, applied the patches, synthesized the patched RTL, ran the two
ECO stages, wrote the GDS and the views, and signed off release 2.0.1 with
the release bars, then ran its own checks, then signed off release 2.0 the
same way with its own checks. It ended with exit status 0 after 72 minutes, at most 12 GB resident. The ECO's DEF is the same file as
run X's (the same MD5 sum), and its figures equal those that run X
recorded.

Release 2.0.1, ``signoff run signoff/colonsay_had_eco.toml -j 8 --release``:

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  frozen       7 of 7 items passed, 361 s
    PASS  electrical   28 of 28 items passed, 399 s
    PASS  slack        51 of 51 items passed, 406 s
    PASS  clocks       24 of 24 items passed, 675 s
    PASS  lvs          10 of 10 items passed, 959 s
    PASS  gatesim      20 of 20 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 1421 s
    PASS  rtl          7 of 7 items passed, 1621 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS colonsay_had_eco: 32 passed; not applicable: levels, faults
    scan shift: PASS, 8 chains, 31867 bits checked over 5961 cycles
    four state: PASS, 296 samples of five control outputs, none X or Z
    eco floorplan check: PASS but 10 chain items waived on the routed database (exit 1)
    check chains: PASS
    model check: PASS at the slow corner
    model check: PASS at the fast corner
    wells: PASS, 0 markers over 9 rules

Release 2.0, ``signoff run signoff/colonsay_had.toml -j 8 --release``:

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  slack        51 of 51 items passed, 437 s
    PASS  clocks       24 of 24 items passed, 580 s
    PASS  lvs          10 of 10 items passed, 841 s
    PASS  drc          3 of 3 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1393 s
    PASS  rtl          7 of 7 items passed, 1581 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS colonsay_had: 31 passed; not applicable: frozen, levels, faults
    scan shift: PASS, 8 chains, 31436 bits checked over 5880 cycles
    four state: PASS, 296 samples of five control outputs, none X or Z
    model check: PASS at the slow corner
    model check: PASS at the fast corner
    wells: PASS, 0 markers over 9 rules

Release 2.0's figures are again those of its own release run: setup
+0.391 ns, hold +0.077 ns, power 97.19 mW.

Extra-rule DRC
--------------

The kit's extra rules ran once on the release 2.0.1 layout of run X, whose
DEF is the release's
(``signoff run signoff/colonsay_had_eco.toml -j 4 -D decks=extra --only drc
--out build/signoff-eco-extra``, on CPUs 8 to 11, beside a release run and a
CI check). It passed:

::

    PASS  drc          3 of 3 items passed, 4672 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

with 862 KLayout rules and no marker, as on the layout of release 2.0.

Misses and notes
----------------

- Control mutants on the patched RTL are at 70% (14 of 20), within
  sign-off's bar of 70% but below release 2.0's 75%. The new survivor 100
  (the active ``FLOOR`` copied in every cycle but the image start) is caught
  by the floor cases, which sign-off does not count in its figures at a
  release (``eco/README.rst``).
- The floorplan check's chain items cannot judge a routed database, as
  above, and are waived on the ECO's layout. The project's own chain check
  stands in.
- A CI run of commit 9cfd78e on a clean clone (``make ci`` on CPUs 12 to 14,
  three threads) passed in 20 minutes, the ECO's bench, floor cases and
  fault case included.
- The flag of release 2.0.1 is built by ``eco_patch.py`` and not by
  synthesis, so the patched RTL's synthesized netlist and the layout differ
  in that one cone. Sign-off's ``equiv`` and ``rtl`` checks prove both
  equal.
- The 39 removed cells are listed by name under ``except``. A change of the
  ECO that removes other cells needs the list updated.
