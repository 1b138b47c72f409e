Release 1.0 from a clean checkout
=================================

Release 1.0 is commit 745fbd2. ``make signoff`` ran once on a fresh clone
of that commit, with an empty build folder, on eight cores
(``THREADS=8 CPUS=0-7``), while the extra-rule DRC of
``runs/06_outline_46.rst`` held three to four other cores. It built the
layout from synthesis to GDS and the views, ran the whole sign-off with the
release bars (``signoff run signoff/colonsay_had.toml -j 8 --release``),
then the own checks and the model check. It took 80.5 minutes in all: about four for synthesis, layout and views, 74 for the sign-off and under three for the own checks and the model check, and it exited 0.

The sign-off ended in ``SIGNOFF PASS``: 31 checks passed and 3 had nothing
to judge (no frozen layout, no hardened sub-block, no project fault). The
``lock`` check compared the project's copy of the locked limits, the
``rebuilt`` check found the committed views in ``release/`` equal to the
ones this run built, and the ``record`` check found every one of the 16
recorded figures equal to ``runs/signoff.csv``. The scan shift, four-state
and model checks passed.

Figures against the README and ``runs/signoff.csv``
---------------------------------------------------

Every figure of the README's status table, of ``runs/signoff.csv`` and of
``runs/06_outline_46.rst`` came out equal in this run, to the last digit of
sign-off's report, with one exception: the testbench's ten runs took
34.9 s of simulation, against 39.1 s in the run of
``runs/06_outline_46.rst``. That figure is a wall-clock time and follows
the machine's load; both runs are under sign-off's limit of 40 s.

==========================================  ====================  ====================
figure                                      this run              ``runs/signoff.csv``
                                                                  and the README
==========================================  ====================  ====================
setup slack, func, slow                     +0.889755 ns          +0.889755 ns
hold slack, worst of all modes, fast        +0.078722 ns          +0.078722 ns
die area                                    6,041,934 um2         6,041,934 um2
core area                                   5,932,754 um2         5,932,754 um2
cell area after routing                     1,989,693 um2         1,989,693 um2
routed wire length                          5,355,765 um          5,355,765 um
power, workload, typical                    114.85 mW             114.85 mW
timed endpoints                             153,814               153,814
exceptions, excepted endpoints              10, 78                10, 78
cells after synthesis                       72,353                72,353
IR drop                                     0.082% (0.99 mV)      0.082% (README)
placed cells, logic cells                   91,980, 68,944        91,980, 68,944
                                                                  (README)
clk_core insertion and skew, slow           2.44 ns, 0.421 ns     2.44 ns, 0.421 ns
                                                                  (``runs/06``)
coverage, lines and branches                99.4%, 98.8%          99.4%, 98.8%
mutants caught, all and control             90%, 75%              90%, 75%
bench simulation time                       34.9 s                39.1 s (``runs/06``)
==========================================  ====================  ====================

Check lines
-----------

The check lines of the run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  bench        14 of 14 items passed, 205 s
    PASS  crossings    9 of 9 items passed, 421 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  antenna      1 of 1 items passed, 552 s
    PASS  placement    3 of 3 items passed, 590 s
    PASS  grid         7 of 7 items passed, 603 s
    PASS  coverage     3 of 3 items passed, 613 s
    PASS  electrical   28 of 28 items passed, 803 s
    PASS  parasitics   3 of 3 items passed, 808 s
    PASS  corners      15 of 15 items passed, 889 s
    PASS  slack        51 of 51 items passed, 892 s
    PASS  macros       7 of 7 items passed, 1029 s
    PASS  lvs          10 of 10 items passed, 2450 s
    PASS  routing      6 of 6 items passed, 2655 s
    PASS  power        4 of 4 items passed, 2863 s
    PASS  exceptions   3 of 3 items passed, 2952 s
    PASS  constrained  26 of 26 items passed, 2956 s
    PASS  clocks       24 of 24 items passed, 2957 s
    PASS  sdc          33 of 33 items passed, 2958 s
    PASS  gatesim      20 of 20 items passed, 3400 s
    PASS  drc          3 of 3 items passed, 3719 s
    PASS  mutants      2 of 2 items passed, 3864 s
    PASS  ir           2 of 2 items passed, 4093 s
    PASS  rtl          7 of 7 items passed, 4438 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS colonsay_had: 31 passed; not applicable: frozen, levels, faults

Own checks and model check
--------------------------

Their result lines, after the sign-off command::

    scan shift: PASS, 8 chains, 40812 bits checked over 7638 cycles
    four state: PASS, 296 samples of five control outputs, none X or Z
    model check: slow corner, 143 ports, 228 slacks compared, largest difference 0.039 ns against 0.05 ns; table in build/flow/model_check/model_slow.rpt
    model check: PASS at the slow corner
    model check: fast corner, 143 ports, 228 slacks compared, largest difference 0.025 ns against 0.05 ns; table in build/flow/model_check/model_fast.rpt
    model check: PASS at the fast corner

The model check compared 228 slacks of the 114 data ports that have a path
at each corner (the 29 unread inputs have none on either side). The ports
with the largest differences, from its tables
(``build/flow/model_check/model_CORNER.rpt``), model minus block::

    slow corner
    port                 dir     setup blk  setup mdl     diff   hold blk   hold mdl     diff
    s_pix_tuser          in          2.024      1.985   -0.039      0.480      0.515   +0.035
    s_pix_tlast          in          2.810      2.788   -0.023      0.527      0.548   +0.021
    m_score_tready       in          1.586      1.573   -0.012      0.459      0.470   +0.011
    cfg_addr[3]          in          5.726      5.718   -0.008      0.496      0.497   +0.001

    fast corner
    port                 dir     setup blk  setup mdl     diff   hold blk   hold mdl     diff
    s_pix_tuser          in          3.189      3.164   -0.025      0.190      0.213   +0.022
    s_pix_tlast          in          3.522      3.503   -0.019      0.193      0.209   +0.016
    m_score_tready       in          2.844      2.832   -0.011      0.169      0.179   +0.010
    cfg_addr[3]          in          7.881      7.875   -0.006      0.167      0.168   +0.001

Every output agrees within 5 ps at both corners. The inputs that differ
most are those with the widest fan-out inside the block (``s_pix_tuser``,
``s_pix_tlast``, ``m_score_tready``), where the model lumps the input net
into one pin capacitance. Its setup is then pessimistic and its hold
optimistic by up to 0.035 ns, within the allowed 0.05 ns; the integration
notes ask the chip to keep that much hold margin at those inputs. On a
copy of the slow model with ``m_score_tvalid`` 0.1 ns late, the check failed
on that port alone (``make model-check-fault``, in the developers' tree on
the same layout).

