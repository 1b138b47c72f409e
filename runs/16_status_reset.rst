Release 3.2: STATUS events across a core reset
==============================================

Release 3.2 is a new layout, from synthesis on, of release 3.1's function
with one mend in the register file. A core event (STATUS bits 0 to 3) could
be lost when ``rst_core_n`` was asserted two to four ``clk_core`` cycles
after the beat that made it, although the event had already been detected.

Cause
-----

The stretcher in ``had_config.sv`` widens each core event into a pulse held
high for four ``clk_core`` cycles and low for four, and the register file
counts the pulse's rising edge on ``clk_cfg``. It was cleared by the core
reset. A core reset inside the four high cycles cut the pulse short, and a
pulse shorter than a ``clk_cfg`` period (20 ns against 7.142 ns a core
cycle) can fall between two ``clk_cfg`` edges and never be counted. The beat
accepted at edge k reaches the intake's event register at edge k + 1 and
the stretcher at k + 2, so a reset asserted between edges k + d and
k + d + 1 lost the event at d = 2 to 4 in some phases, and never from
d = 5 on, where the cut pulse is still longer than a ``clk_cfg`` cycle.

The directed STATUS reset cases, run on a copy with the stretcher back on
the core reset (``make status-reset-cases-fault``, and with
``+max_errors=1000`` for the counts), lost each bit in this many of eight
phases:

===  =====  =====  =====  ===========
bit  d = 2  d = 3  d = 4  d = 5 to 8
===  =====  =====  =====  ===========
0    7      3      1      0
1    6      4      1      0
2    7      3      2      0
3    7      3      1      0
===  =====  =====  =====  ===========

Mend
----

The stretcher and its pending bits are now cleared by the register reset,
released on ``clk_core`` by a third two-stage synchronizer,
``u_status_reset_sync``, with the same test-mode bypass as the other two.
A pulse that has started completes through a core reset, which the
assertion ``event_pulse_whole`` checks for each bit. The new crossing has
its ``[[crossing]]`` entry in the sign-off settings, and the spare group at
the synchronizers takes the new flops into its unit. Nothing else seen at
the ports changes, and ``ID`` stays 0x48414401.

On the mended RTL the STATUS reset cases keep every event in the 224 cases
from d = 2 on (``status reset cases: PASS, 288 cases, every event kept in
the 224 cases from d 2 on``). At d = 0 and 1 the event is lost in all 64
cases, because the core reset clears the intake's input and event registers
before the event reaches the stretcher. That event belongs to the image in
flight, and the interface document states the window. The locked
testbench's ten runs, the four-state runs and the other directed cases pass.

Release 3.1.1's refusal of a ``THRESHOLD`` of 0 is not in release 3.2: the
locked testbench checks release 3.1's ``ID`` and takes a ``THRESHOLD`` of 0,
so that function stays a metal-only ECO, whose scripts run at commit
d4f8eef (``eco/README.rst``).

Layout and sign-off
-------------------

The flow ran from synthesis to the GDS and views in 1 min 55 s on eight
threads. The two added flops grew the outline at 46% by three placement sites (1.44 um),
to 2,967.36 x 1,867.32 um. A clean checkout of cf5d231 built the same DEF
byte for byte, and both configurations were signed off there in turn with
``--record``, eight threads each:

::

    SIGNOFF PASS colonsay_had_160: 30 passed; not applicable: frozen, levels, faults, record
    peak memory: colonsay_had_160: 26.5 GiB resident in its processes, machine 27.2 of 47.2 GiB used
    SIGNOFF PASS colonsay_had: 30 passed; not applicable: frozen, levels, faults, record
    peak memory: colonsay_had: 24.2 GiB resident in its processes, machine 24.4 of 47.2 GiB used

The worst setup path at both grades runs from ``u_score.step[1]`` to
``u_score.accumulator[39]``. The table compares release 3.1's release run
with these runs. Clock figures are from ``make clock-report`` and the
spare distance from ``make spare-report`` on the same layout.

======================================  ==========================  ==========================
figure                                  release 3.1                 release 3.2
======================================  ==========================  ==========================
setup slack, slow corner, 160 MHz       +0.360 ns                   +0.247 ns
setup slack, slow corner, 140 MHz       +1.252 ns                   +1.139 ns
hold slack, fast corner                 +0.081 ns                   +0.084 ns
cells after synthesis                   74,255                      74,451
logic cells after synthesis             71,420                      71,521
flip-flops after synthesis              15,689                      15,691
placed cells, sign-off count            91,269 (1,400 spares)       91,890 (1,400 spares)
power, sustained workload, 160 MHz      113.6 mW                    112.2 mW
(140 MHz)                               (99.4 mW)                   (98.1 mW)
clock network power, 160 MHz            35.7 mW                     34.1 mW
IR drop, 160 MHz                        0.046%                      0.074%
routed wire length                      5,567,449 um                5,660,578 um
die                                     2,965.92 x 1,867.32 um      2,967.36 x 1,867.32 um
clk_core insertion delay and skew,      2.405 ns mean, 0.354 ns     2.707 ns mean, 0.393 ns
routed, slow corner
nearest spare group, farthest unit      41.3 um                     55.3 um
mutants, all and control                26 of 30, 14 of 20          26 of 30, 14 of 20
======================================  ==========================  ==========================

Synthesis gives 196 more cells (101 more logic cells) for the mend's two flops and a changed reset
net. Synthesis is not incremental, so that difference is not the mend's
size. Setup,
wire length and the clock tree differ with the whole new placement, as
between any two layouts of this design (run-to-run spread about 0.1 ns).
The IR drop's worst point moved to a denser spot, far within the 3% limit.

Release run
-----------

Release 3.2 is commit c299ce9. ``make signoff THREADS=8 CPUS=0-7`` on a
fresh clone of it with an empty build folder, with nothing else running,
built the layout (the DEF equal byte for byte to the developers') and
signed off both grades in turn with the release bars, then ran the own
checks, in 63 min 16 s:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS colonsay_had_160: 31 passed; not applicable: frozen, levels, faults
    peak memory: colonsay_had_160: 24.6 GiB resident in its processes, machine 24.8 of 47.2 GiB used
    SIGNOFF PASS colonsay_had: 31 passed; not applicable: frozen, levels, faults
    peak memory: colonsay_had: 22.9 GiB resident in its processes, machine 23.2 of 47.2 GiB used
    scan shift: PASS, 8 chains, 31597 bits checked over 5910 cycles
    four state: PASS, 296 samples of five control outputs, none X or Z
    check floorplan: PASS
    spare report: PASS, 50 groups of the planned mix, ...
    model check: PASS at the slow corner
    model check: PASS at the fast corner
    wells: PASS, 0 markers over 9 rules

Mutants
-------

Sign-off's draw on release 3.2 replaced release 3.0's survivor on the core
reset synchronizer's first stage with the same mutant on
``u_status_reset_sync`` (survivor 12: its first stage never reset, so the
stretcher leaves the register reset one ``clk_core`` edge early). A lone
event is still lost there, because the register file ignores edges for
three ``clk_cfg`` cycles after its own release. Two events of bit 0 or 2 on
beats accepted at the last edge before the release and the next one show
it: the early stretcher holds the second as pending and its pulse is
counted. The ``release`` part of the STATUS reset cases checks that pair
and the synchronizer's two-edge release, and fails on a copy with that
flop's reset removed (``tests/cases/status_reset_release_fault.patch``).
The locked testbench does not drive that sequence. ``tb/README.rst`` lists
every survivor with its answer.

The ``register_reset`` part measures the window after a register reset:
events accepted up to 43.66 ns (2.18 ``clk_cfg`` cycles) after the release
of ``rst_cfg_n`` were lost in 143 of 720 cases, and every event from
44.15 ns on reached STATUS. The RTL gives 3 ``clk_cfg`` cycles less
2 ``clk_core`` cycles (45.7 ns at 140 MHz), and a late synchronizer one
cycle more, so the interface document states four cycles.

Not run and noticed
-------------------

* The extra-rule DRC was not run on release 3.2's layout. It ran on
  release 3.1's (862 rules, no marker), and release 3.2 uses the same flow
  and cells.
* A reading of the crossing found that at 160 MHz a core reset shorter than
  one ``clk_cfg`` period might leave a write's acknowledge ahead of the
  shadow until a second transfer. The core takes no beat until that
  transfer, so no port shows it. It was not simulated.
