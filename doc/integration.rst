Colonsay-HAD integration notes
==============================

``colonsay_had`` is the subspace anomaly detector of the payload processor,
delivered as one flat hardened macro on IHP SG13G2. It takes a pushbroom
pixel stream of 128 bands, scores every pixel by its energy outside a
background subspace of rank 1 to 8 that it re-estimates on every line, and
flags a pixel when that score exceeds a programmable multiple of the
previous line's reference and a programmable floor. It contains eight lanes
with one 256 x 64 single-port SRAM each, a reduction tree, a score unit and
an update engine, and from release 3.1 on, 50 groups of spare cells for
metal-only fixes. The datapath runs on ``clk_core`` at 160 MHz or 140 MHz
and the register port on ``clk_cfg`` at 50 MHz. The interface document
specifies the ports and registers, and the specification gives the
algorithm, floorplan and clocking. These notes give what you need to place,
connect, time and test the macro in the chip.

Release 3.2
-----------

Release 3.2 is a new layout, from synthesis on, of release 3.1's function
with one mend. The STATUS event stretcher is cleared by the register reset,
released on ``clk_core`` through a synchronizer of its own
(``u_status_reset_sync``), instead of by the core reset, so a core reset no
longer loses an event already on its way to STATUS (interface document,
STATUS). The ports, registers, scores, flags, the throughput of one pixel
every 160 cycles and the latency of 167 cycles are those of release 3.1, a
``THRESHOLD`` write of 0 is taken as in release 3.1, and ``ID`` reads
0x48414401 as before. The outline is recomputed at 46% utilization with
the spares counted, so the macro is 1.44 um wider than release 3.1's and
its pins move.

Release 3.1.1, a metal-only ECO on release 3.1 that refuses a
``THRESHOLD`` multiple of 0 and reads ``ID`` 0x48414402, is not part of
release 3.2 (release 3.1.1).

The layout is signed off at two ``clk_core`` grades, each against the
locked limits of its own sign-off configuration.

=======  ========  ====================  =================================  ================
grade    period    latency (167 cycles)  sign-off configuration             limits
=======  ========  ====================  =================================  ================
160 MHz  6.25 ns   1,043.75 ns           ``signoff/colonsay_had_160.toml``  the grade's own
140 MHz  7.142 ns  1,192.7 ns            ``signoff/colonsay_had.toml``      the requirements'
=======  ========  ====================  =================================  ================

Each configuration is assembled from parts. ``signoff/colonsay_had.common.toml``
holds what both configurations share: the test modes' clocks and budgets,
the SRAM macro, the structure allowances, the crossings and the outline
goals. ``signoff/colonsay_had.layout.toml`` names release 3.2's netlist,
layout and committed views. ``signoff/grade_160.toml`` and
``signoff/grade_140.toml`` set the grade of the functional SDC and the scan
ports' functional budget. The locked limits
(``signoff/colonsay_had_160.limits.toml``, ``signoff/colonsay_had.limits.toml``),
the supply feed points (``signoff/colonsay_had.power.toml``) and the rule
decks complete each one. Both grades give the ports the same budgets in
nanoseconds, since the neighbours' delays come from their own cells and
wires and not from the period. They differ in the ``clk_core`` period and
in the bounds taken from it: the crossings between the two clocks, the
reset inputs and the functional budget of the scan ports. You can clock the
chip at either grade with the same views. Release 3.1.1's configurations
are kept in ``eco/signoff/`` as the record of commit d4f8eef, where they
run from ``signoff/`` (earlier releases).

``make signoff`` builds the layout and views where they are out of date
(``make gds views``), then runs the two configurations of
``SIGNOFF_CONFIGS`` one after the other, not side by side, because release
3.0's two sign-offs side by side needed more than the 47 GB of the build
machine and the kernel stopped one of them. The peak memory of each run is
sampled and written to its log in ``build/signoff-logs``. After the
sign-offs it runs the project's own checks on the same layout: the scan
shift, four states, the floorplan check, the spare report, the model check
and the wells rules. Release 3.2 is commit c299ce9, whose release run
passed at both grades with the release bars in 63 minutes on eight CPUs
(run record "Release 3.2: STATUS events across a core reset").

Every figure of these notes describes release 3.2's layout unless it names
another release.

Hand-off views
--------------

Release 3.2 hands over the files below. The LEF and both Liberty models
are committed in ``release/``, each opening with a line that names the
commit of the sources they were built from, and the rest is rebuilt from
the checkout. Sign-off's ``rebuilt`` check holds the committed files equal
to a rebuild in both of release 3.2's configurations. ``make gds views``
builds the GDS and final database in ``build/flow/final`` and the views in
``build/flow/views``, running synthesis and the layout flow first where
they are out of date, and setting ``FLOW_DIR`` moves the two folders.
``make release-views`` copies the LEF and models into ``release/`` and
refuses sources with uncommitted changes.

``release/3.1.1/`` holds release 3.1.1's LEF and models as committed at
d4f8eef. At that commit ``make eco-synth eco-gds eco-views`` builds them
into ``build/eco/final`` and ``build/eco/views``, and the ECO
configurations' ``rebuilt`` check compares them with a rebuild. No target
of a later commit builds or checks them. The views of releases 2.0, 2.0.1,
3.0 and 3.1 stay in their own commits (earlier releases).

=====================================  ======================================================
file                                   contents
=====================================  ======================================================
``colonsay_had.lef``                   abstract with outline, pins, obstructions and pin
                                       antenna data (committed)
``colonsay_had_slow.lib``              timing model at 1.08 V, 125 C (committed)
``colonsay_had_fast.lib``              timing model at 1.32 V, -40 C (committed)
``final/colonsay_had.gds``             layout, top cell ``colonsay_had``, merged with the
                                       kit's standard cell and SRAM layouts
``final/colonsay_had.def``             routed design with fill cells, from which the GDS is
                                       written
``views/colonsay_had.lef``,            the same LEF and models as built, equal to the
``views/colonsay_had_*.lib``           committed ones
``views/colonsay_had_slow.spef``       extracted parasitics of the routed wires
``views/colonsay_had_fast.spef``       the same extraction, written in the fast corner's run
``views/colonsay_had.v``               routed gate-level netlist, without supply ports or
                                       fill, the same as ``final/colonsay_had.v``
``views/colonsay_had_func.sdc``        functional mode constraints
``views/colonsay_had_shift.sdc``       scan shift constraints
``views/colonsay_had_capture.sdc``     scan capture constraints: the shift SDC, which it
                                       sources, with ``scan_en`` free
``views/colonsay_had_func_model.sdc``  the functional SDC without its ``set_driving_cell``
                                       lines, from which the models are written
=====================================  ======================================================

The functional SDC takes the ``clk_core`` period from the grade. Set
``HAD_GRADE`` to 160 or 140, as a Tcl variable or in the environment,
before you read it, since it stops with an error without a known grade.
The shift and capture SDCs do not depend on the grade. The SDCs of
releases 3.1, 3.1.1 and 3.2 set the same constraints as release 3.0's.

Each corner is written in a separate run of the place and route tool from
the final database, so that neither model takes the other corner's delays.
The run extracts the wires, writes the SPEF, reads it back and writes the
Liberty model, and the slow corner's run also writes the LEF. The models
are written from the functional SDC at the 160 MHz grade and timed without
driving cells, so every input arc is characterized over its input
transition and your own driver sets the slew.

``make model-check`` holds each model to the routed block's own timing.
The check reads the LEF and the model into a wrapper of one instance,
applies the functional SDC with the block's external arrival and required
times at every data port, and compares each port's setup and hold slack
with the block's (own checks, "Liberty model check"). Every difference must
lie within 0.05 ns. On release 3.2's layout, with the models of the
160 MHz grade, the largest was 0.027 ns at the slow corner and 0.023 ns at
the fast one, both on the setup of ``s_pix_tlast``, where the model was
pessimistic. The same input had the largest hold difference, read
0.026 ns better than the block at the slow corner and 0.019 ns better at
the fast one, on hold slacks of 0.538 and 0.182 ns. The model read the
hold of ``s_pix_tvalid`` up to 0.012 ns better, and that of every other
input at most 0.002 ns better. The outputs agreed within 6 ps. Keep at
least that much hold margin at ``s_pix_tlast`` and ``s_pix_tvalid``.

All SDCs source the SDC procedures of the sign-off installation
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which places each port
budget at the mean clock arrival of the block's registers. Read them where
that file is installed, and set ``clock_tree_built`` to 1 first when you
time the routed netlist, so that the clocks are propagated. The capture
SDC sources the shift SDC from its own folder.

Take all views from one release and one build. They describe one routed
layout, and a new run of the flow changes them.

Changing from release 3.1 to 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 needs no change in software, on the register bus or on the
streams. A core event now reaches STATUS when ``rst_core_n`` is asserted
two or more ``clk_core`` cycles after the beat that caused it, where
release 3.1 could lose it at two to four cycles. An event of a beat
accepted fewer than two cycles before the reset is lost with the image in
flight, as before (interface document, STATUS). ``ID`` reads 0x48414401 in
both releases, and software need not tell them apart. The layout is new,
so take every view of release 3.2 and none of release 3.1's:

* The die grows by 1.44 um in width, from 2,965.92 x 1,867.32 um to
  2,967.36 x 1,867.32 um. The supply straps and the 703 feed points of each
  supply stay where they were. The signal pins keep their sides and
  layers, but 153 of the 165 move (outline and pins). The east edge's
  pins move with the edge and along it, ``rst_core_n`` moves from
  x 853.82 um to 1,411.58 um beside the register port, ``scan_in[0]``
  moves from beside ``scan_en`` to the other scan inputs at x 2,153.66 um,
  and the pixel inputs take a new order along the west edge.
* The netlist holds two more flip-flops, the two stages of
  ``u_status_reset_sync`` on ``clk_core``, which release ``rst_cfg_n`` for
  the STATUS event stretcher. They form a third reset crossing beside the
  synchronizers of ``rst_core_n`` and of ``rst_cfg_n`` on ``clk_cfg``. The
  block's SDC bounds the path from ``rst_cfg_n`` to them to one
  ``clk_core`` period without a hold check, and the models carry a setup
  arc from ``rst_cfg_n`` to ``clk_core`` beside the one to ``clk_cfg``, so
  your timing tool checks ``rst_cfg_n`` against both clocks (resets). In
  test mode the new synchronizer passes its pin straight through, as the
  other two do.
* The Liberty models, netlist and SPEF describe the new layout, and the
  clock insertion delays and the models' minimum periods change (clocks).
* The scan chains are stitched again. They hold 15,691 registers, and
  chains 2 and 5 are one register longer than in release 3.1. Their order
  changes, so scan patterns must be generated again (test mode and scan).
* The 1,400 spare cells are placed again in the same 50 groups, and none
  is in use (spare cells).

Changing from release 3.0 to 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 needs no change in software, on the register bus or on the
streams, and software cannot tell it from release 3.0, which it need not.
Its layout is new, so take every view of release 3.1 and none of release
3.0's:

* The die grows from 2,955.84 x 1,859.76 um to 2,965.92 x 1,867.32 um.
  The pins keep their sides and layers, but the flow places them along the
  new edges, so their positions move, and each supply now has 37 straps
  (outline and pins, supplies and power grid).
* The netlist holds 1,400 spare cells, among them 100 flip-flops that are
  clock sinks of ``clk_core`` and ``clk_cfg`` but on no scan chain (spare
  cells).
* The Liberty models, netlist and SPEF describe the new layout, and the
  clock insertion delays change (clocks).
* The scan chains are stitched again. Their lengths are those of release
  3.0, but their order changes, so scan patterns must be generated again
  (test mode and scan).

Changing from release 3.1 to 3.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1.1 is built, and its views are kept, at commit d4f8eef (earlier
releases). Software must expect a ``THRESHOLD`` write whose bits 7:0 are 0
to be refused and to set STATUS bit 4, and it tells release 3.1.1 apart by
its ``ID`` (release 3.1.1). The streams, the clocks and every other
register behave as in release 3.1.

For the chip's database, release 3.1.1 changes the masks of Metal1 to
Metal4 and of Via1 to Via3 inside the macro and nothing else. Replace the
GDS, the netlist, both SPEF files and both Liberty models with release
3.1.1's. The LEF keeps release 3.1's outline and pins, and only its
obstructions below Metal5 follow the changed wires, so a floorplan made
with release 3.1's LEF stands. Time the register port again with release
3.1.1's models. The scan chains are those of release 3.1, in the same
order, but the register port's logic changes, so patterns made for
release 3.1 can expect other capture values there. Generate them again
from release 3.1.1's netlist.

Changing from earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 3.1.1, software must no longer count on the refusal. Release
3.2 takes a ``THRESHOLD`` write whose bits 7:0 are 0 as a multiple of 0,
which with ``FLOOR`` at its reset value of 0 flags nearly every pixel, and
its ``ID`` reads 0x48414401 (interface document). The layout changes as
it does from release 3.1, since release 3.1.1 keeps release 3.1's outline
and pins.

From release 2.0.1 or 3.0, software needs no change either, since releases
3.0 to 3.2 keep its register map and ports, but take every view of release
3.2.

If you come from release 2.0, note also that ``cfg_wdata[30:11]`` feed
``FLOOR`` from release 2.0.1 on. Drive all of ``cfg_wdata[30:0]`` from the
bus. Software tells release 2.0 from the later releases by writing a value
other than 0 to address 5 and reading it back (interface document).

Earlier releases
----------------

Releases 2.0 and 2.0.1 were signed off at 140 MHz alone, and releases 3.0,
3.1 and 3.1.1 at 160 MHz and 140 MHz. Release 2.0.1 is release 2.0 with
``FLOOR``, made as an ECO on release 2.0's routed database, release 3.0 is
a new layout of release 2.0.1's function, release 3.1 a new layout of
release 3.0's function with spare cells, and release 3.1.1 a metal-only ECO
on release 3.1 (release 3.1.1). Their views, their integration notes with
their own figures and their make targets stay in their release commits,
and make rebuilds each release from a checkout of its commit.

=======  ========  =======================  ======================================
release  commit    committed views          rebuild, then sign off
=======  ========  =======================  ======================================
3.1.1    d4f8eef   ``release/3.1.1/``       ``make signoff``, for releases 3.1.1
                                            and 3.1
3.1      5c0a123   ``release/``             ``make signoff``
3.0      d37a1f3   ``release/``             ``make gds views``, then ``make signoff``
2.0.1    3494a93   ``release/2.0.1/``       ``make gds views eco-gds eco-views``,
                                            then ``make signoff``
2.0      98f3f7c   ``release/``             ``make gds views``, then ``make signoff``
=======  ========  =======================  ======================================

Use a checkout of its own for each, with an empty build folder, for example
``git worktree add ../colonsay-had-3.0 d37a1f3``. In the checkout of
d37a1f3, ``make signoff`` signs off release 3.0 at both grades and then
runs its own checks. Its release run took 35 minutes on eight CPUs with
nothing else on the machine (run record "Release 3.0: the 160 MHz grade").
That commit's ``make signoff`` starts the two sign-offs side by side, which
can exhaust a machine of 47 GB, as noted above, so give it the machine
alone.

In the checkout of 5c0a123, ``make signoff`` builds release 3.1's layout
and views, signs them off at both grades in turn and runs their own checks.
Its release run passed in 56 minutes on eight CPUs (run record "Release
3.1: spare cells").

In the checkout of d4f8eef, ``make signoff`` builds release 3.1's layout
and, with ``make eco-synth eco-gds eco-views``, release 3.1.1's ECO on it
in ``build/eco``. It then signs off release 3.1.1
(``signoff/colonsay_had_eco_160.toml``, ``signoff/colonsay_had_eco.toml``)
and release 3.1 at both grades, and runs the own checks on each layout.
Release 3.1.1's two configurations passed sign-off in full with
``--record`` (run record "Release 3.1.1: a metal-only ECO on the spare
cells"), but no release run from a clean checkout of d4f8eef was made.

In the checkout of 3494a93, ``make gds views`` builds release 2.0's layout,
whose sources that commit holds frozen, and ``make eco-gds eco-views`` runs
the ECO on it into ``build/eco``. ``make signoff`` then signs off release
2.0.1 (``signoff/colonsay_had_eco.toml``) and release 2.0
(``signoff/colonsay_had.toml``), each followed by its own checks. The
release run of that commit took 72 minutes (run record "Release 2.0.1: the
threshold floor by ECO on release 2.0"). The checkout of 98f3f7c builds and
signs off release 2.0 alone, in 71 minutes and then its own checks.

Outline and pins
----------------

The macro is a rectangle of class ``BLOCK``, with its origin at the lower
left corner, its long side along the data flow from west to east, and its
core sized at 46% utilization near 1.6:1. Release 3.2's macro is
2,967.36 x 1,867.32 um (5.54 mm2), 1.44 um wider than release 3.1's
2,965.92 x 1,867.32 um. The core sits 10.08 um inside the west and east
edges and 11.34 um inside the north and south edges. Signal pins are
0.20 x 0.72 um rectangles on the boundary, on Metal3 on the west and east
edges and on Metal4 on the north and south edges. The positions below are
the pins' lower left corners, read from the PINS section of release 3.2's
routed DEF. The committed LEF gives the same.

=====  ======  =========================================================  ========================
side   layer   pins                                                       position (um)
=====  ======  =========================================================  ========================
north  Metal4  ``clk_core``                                               x 1,483.58
north  Metal4  ``clk_cfg``                                                x 1,497.98
north  Metal4  ``rst_cfg_n``                                              x 1,428.86
north  Metal4  ``rst_core_n``                                             x 1,411.58
north  Metal4  ``cfg_req``, ``cfg_we``, ``cfg_addr[3:0]``,                x 1,467.26 to 1,581.50
               ``cfg_wdata[10:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
north  Metal4  ``cfg_wdata[31]``, not read                                x 801.02
north  Metal4  ``cfg_wdata[30:11]``, not read in release 2.0              x 1,507.58 to 1,557.50
west   Metal3  ``s_pix_tdata[27:16]``, ``s_pix_tdata[11:0]``,             y 474.08 to 1,534.16
               ``s_pix_tvalid``, ``s_pix_tlast``, ``s_pix_tuser``,
               ``s_pix_tready``
west   Metal3  ``s_pix_tdata[31:30]``, not read                           y 142.28 to 143.12
west   Metal3  ``s_pix_tdata[29:28]``, ``s_pix_tdata[15:12]``, not read   y 1,715.60 to 1,724.84
east   Metal3  ``m_score_tdata[31:0]``, ``m_score_tvalid``,               y 1,445.12 to 1,565.24
               ``m_score_tlast``, ``m_score_tuser``, ``m_score_tready``
south  Metal4  ``test_mode``                                              x 1,387.58
south  Metal4  ``scan_out[7:0]``                                          x 1,477.82 to 1,487.42
south  Metal4  ``scan_en``                                                x 801.02
south  Metal4  ``scan_in[7:0]``                                           x 2,153.66 to 2,166.14
=====  ======  =========================================================  ========================

The inputs marked as not read are the bits that the interface document
declares ignored: 9 from release 2.0.1 on, and 29 in release 2.0, which
reads none of ``cfg_wdata[30:11]`` either. They have no timing arcs in the
models, and you can either drive them from the bus or tie them. The bits
that release 2.0 does not read lie among the rest of the register port, so
the register bus reaches the north edge in one place. Only
``cfg_wdata[31]``, which no release reads, lies about 670 um west of the
port.

The block's signals use Metal1 to Metal5 and its supply straps TopMetal1.
TopMetal2 is left to the chip. The abstract's obstructions on Metal2 to
Metal5 are the shapes of the block's own wires rather than a full cover,
and TopMetal1 is open between the straps. A router that follows the
abstract alone can therefore use free tracks over the block, where the
block's SPEF does not see them. Route chip signals over the macro on
TopMetal2 only.

Supplies and power grid
-----------------------

One supply pair, ``VDD`` and ``VSS``, feeds the whole macro. Each SRAM's
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and its ``VSS!`` to ``VSS``
inside the block. The supply pins are the vertical TopMetal1 straps of the
block's grid, and every strap is part of the pin. The grid script draws
them at the width and pitch below across the whole outline, so their count
and length follow the outline. The table gives release 3.2's straps, read
from the SPECIALNETS section of its routed DEF. They are those of release
3.1, since the die is as tall and its extra width takes no strap.

=====  =======  =====  ==============  =================  ==================
net    straps   width  pitch per net   centre x (um)      y (um)
=====  =======  =====  ==============  =================  ==================
VSS    37       5 um   80 um           30.08 + 80k        10.71 to 1,856.61
VDD    37       5 um   80 um           70.08 + 80k        11.12 to 1,856.20
=====  =======  =====  ==============  =================  ==================

Below the straps, horizontal Metal5 straps (2.0 um wide, 30.24 um pitch)
run over the cells and the SRAMs and join every SRAM's Metal4 supply
stripes, and Metal1 rails run along every row.

On the sustained workload of the testbench (run ``workload``, a pixel every
160 ``clk_core`` cycles), sign-off's power check read 112.2 mW on release
3.2 at 160 MHz and 98.1 mW at 140 MHz, at the typical corner (1.20 V,
25 C). The clock network takes 34.1 and 29.9 mW of these, with the 100
spare flip-flops among its sinks. The spare flip-flops hold their state,
and the spare gates do not switch. The 160 MHz configuration
holds the block to at most 117 mW on this workload at 160 MHz. Size your
supply for the slow and fast corners on your own, since no power was
computed there.

Connect the straps from your TopMetal2 grid. The block's static IR drop is
judged against a limit of 3% with the block fed where horizontal TopMetal2
straps at a 100 um pitch cross every TopMetal1 strap, at y = 50, 150 and so
on up the outline. ``make power-sources`` writes these feed points into
``signoff/colonsay_had.power.toml``, which both configurations read. On
release 3.2's outline they are 703 on each supply, up to y = 1,850 um, as
on release 3.1's. On the sustained workload at the typical corner,
sign-off read an IR drop of at most 0.074% at 160 MHz and 0.065% at
140 MHz on release 3.2. That result holds only if your grid feeds the
block at least this densely. With sparser or differently placed straps,
the IR drop must be judged again with your own feed points.

Fill and density
----------------

The block carries filler cells in every free site of its rows but no metal
or active fill. Sign-off runs the kit's main rules on the layout. The extra
rules ran in a run of their own on the layouts of releases 3.0 and 3.1,
with 862 rules and no marker outside the SRAMs (run records "Release 3.0:
the 160 MHz grade" and "Release 3.1: spare cells"). They were not run on
the layouts of releases 3.1.1 and 3.2. No density rule is run, since the
kit's density rules are judged on a chip after its fill. The chip's fill
must therefore bring every layer inside the block's outline to the kit's
density windows: Activ and GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2. Run it on the merged GDS with the block in place, so that it
keeps the kit's spacing to every shape of the block, and keep it clear of:

* the eight SRAMs and their halos (6 um east and west, 12 um north and
  south of each): their layouts are the kit's, and nothing here checked
  fill against them or against their timing, so keep fill out of them
  unless the kit's SRAM documentation allows it;
* the signal pins and the first 2 um inside the block's edge, so that your
  routes reach every pin;
* the supply straps on TopMetal1 and the area where your TopMetal2 straps
  cross them.

The block's SPEF and sign-off timing count no fill. Metal fill adds
capacitance to the block's wires. The README gives the routed layout's
setup and hold slack at each grade, but the effect of your fill on them was
not computed. Time the block again with fill if your fill is dense on
Metal2 to Metal5.

Clocks
------

=============  ===========  ============  ============  ===================
clock          frequency    functional    shift and     uncertainty, setup
                            period (ns)   capture (ns)  and hold (ns)
=============  ===========  ============  ============  ===================
``clk_core``   160 MHz      6.25          40.0          0.2, 0.05
``clk_core``   140 MHz      7.142         40.0          0.2, 0.05
``clk_cfg``    50 MHz       20.0          40.0          0.6, 0.05
=============  ===========  ============  ============  ===================

The committed models carry a ``minimum_period`` arc on each clock pin. In
release 3.2's models it is 5.944 ns at the slow corner and 2.570 ns at the
fast one on ``clk_core``, and 3.853 and 1.961 ns on ``clk_cfg``.

In the functional mode the two clocks are asynchronous. Every path between
them ends in a synchronizer or in a register loaded under a synchronized
handshake, and the block's SDC bounds these paths to one ``clk_core`` period
of the grade (6.25 ns or 7.142 ns) without a hold check. The models have no
arc from one clock to the other, so declare the clocks asynchronous in your
functional SDC. In the shift and capture modes they must be in phase, as
described under test mode and scan, and their paths are timed as synchronous
ones, hold included. In these modes the block uses a setup uncertainty of
0.2 ns on both clocks.

``clk_core`` enters at the north centre, runs down the spine and branches
into the four lane channels. Each SRAM's clock pin hangs on an early point
of its lane's tree, about 1 ns ahead of the lane's registers at the slow
corner, because the SRAM's input hold time reaches 1 ns there. The flow
bounds that lead from the SRAM's Liberty at the 160 MHz period, between its
input hold on one side and its input setup and read path on the other, and
checks it once the tree is built. ``make clock-report`` measures the
insertion delays on the routed database with the SPEF of its views. On
release 3.2's layout it gave the following. The register counts include
the spare flip-flops, 98 on ``clk_core`` and 2 on ``clk_cfg``, which are
clocked from each clock's ungated net (spare cells).

=============  ======  =========  ==================================  ========
clock          corner  registers  insertion delay, mean (range) (ns)  skew (ns)
=============  ======  =========  ==================================  ========
``clk_core``   slow    15,615     2.707 (2.457 to 2.850)              0.393
``clk_core``   fast    15,615     1.178 (1.076 to 1.250)              0.174
``clk_cfg``    slow    176        2.691 (2.679 to 2.717)              0.038
``clk_cfg``    fast    176        1.137 (1.132 to 1.147)              0.015
=============  ======  =========  ==================================  ========

In release 3.2 the SRAM clock pins see the clock at 1.670 to 1.765 ns at
the slow corner, 0.965 to 1.121 ns ahead of their lanes' registers, and at
0.722 to 0.796 ns at the fast corner, 0.411 to 0.476 ns ahead. The clock
tree stage's own check read leads of 1.087 to 1.265 ns at the slow corner
on estimated wires. The 156 ``clk_core`` registers at the ports lie within
0.191 ns of the mean arrival at the slow corner and within 0.087 ns at the
fast one, and the 94 ``clk_cfg`` port registers within 0.026 ns and
0.011 ns. The models carry the insertion delay on both clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``), so that your clock
tree can balance the macro against its neighbours.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in each domain
that it resets. ``rst_core_n`` is released in ``clk_core``, and ``rst_cfg_n``
in ``clk_cfg`` and also in ``clk_core``, for the STATUS events on their way
from the core. You can therefore assert and release either one at any time
with respect to the clocks, and the two are independent.

==============  ============  =======================================  ===========================================
reset           domain        while asserted                           after release
==============  ============  =======================================  ===========================================
``rst_core_n``  ``clk_core``  the detector returns to its reset        the core writes the reset basis into the
                              state and loses the image in flight,     SRAMs and takes the register values from
                              the scores in the FIFO and the running   ``clk_cfg``, then discards beats until one
                              step. ``s_pix_tready`` and               carries ``s_pix_tuser``
                              ``m_score_tvalid`` are low
``rst_cfg_n``   ``clk_cfg``,  the registers return to their reset      the reset values cross to the core as a
                ``clk_core``  values, STATUS is cleared with the       normal transfer and apply at the next
                              events on their way to it, and           image start
                              ``cfg_ack`` is low
==============  ============  =======================================  ===========================================

The order of release is free. At power-up, assert both resets, start both
clocks and release the two in either order. The core accepts its first beat
only once it has written the reset basis and the register values have
crossed from ``clk_cfg``, and the register side starts that transfer only
after ``rst_cfg_n`` is released (its request flop is held in reset until
then), so with ``rst_cfg_n`` released last the stream waits for it.

The chip must provide the following:

* ``clk_core`` at 160 MHz or 140 MHz, the grade that you time the chip at,
  and ``clk_cfg`` at 50 MHz, from sources that need not be related.
* The clock of each reset's domain running when that reset is released.
  ``clk_cfg`` must also run when ``rst_core_n`` is released, since the core
  accepts no beat before the register values have crossed to it.
* ``test_mode`` and ``scan_en`` at 0 in functional use.

The block's SDC gives each reset pin zero input delay against its own clock
and bounds the path from the pin into the block to one ``clk_core`` period
(6.25 ns at 160 MHz, 7.142 ns at 140 MHz), without a hold check. The models
carry this as a setup arc from each reset pin to the clock of each domain
that it resets, so ``rst_cfg_n`` has one to ``clk_cfg`` and one to
``clk_core``. While ``test_mode`` is 1, each synchronizer passes its pin
straight through.

Timing budgets at the ports
---------------------------

The budgets are the delays that the chip side of each interface may take,
as input and output delays of the block's SDCs. Each is counted from the
clock at the block's registers (the mean arrival of the block's tree), so
they assume that your tree balances the block's insertion delay against the
registers on the other side. The minimum is 0.0 ns on every port. Every
sign-off configuration states the same budgets for each mode, and only the
scan ports' functional budget depends on the grade.

=========================================  ===  ============  ===========  =============  ====================
ports                                      dir  clock         func (ns)    shift and      SDC driver or load
                                                                           capture (ns)
=========================================  ===  ============  ===========  =============  ====================
``s_pix_tdata``, ``s_pix_tvalid``,         in   ``clk_core``  2.9          3.2            ``sg13g2_buf_4``
``s_pix_tlast``, ``s_pix_tuser``
``s_pix_tready``                           out  ``clk_core``  2.9          3.2            10 fF
``m_score_tdata``, ``m_score_tvalid``,     out  ``clk_core``  3.2          3.2            30 fF
``m_score_tlast``, ``m_score_tuser``
``m_score_tready``                         in   ``clk_core``  3.2          3.2            ``sg13g2_buf_4``
``cfg_req``, ``cfg_we``, ``cfg_addr``,     in   ``clk_cfg``   10.0         10.0           ``sg13g2_buf_4``
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                 out  ``clk_cfg``   10.0         10.0           10 fF
``scan_in``                                in   ``clk_core``  1.875,       12.0           ``sg13g2_buf_4``
                                                              2.143
``scan_out``                               out  ``clk_core``  1.875,       12.0           10 fF
                                                              2.143
``scan_en``                                in   ``clk_core``  held at 0    held at 1      ``sg13g2_buf_4``
                                                                           (shift), 12.0
                                                                           (capture)
``test_mode``                              in   ``clk_core``  held at 0    held at 1      ``sg13g2_buf_4``
``rst_core_n``                             in   ``clk_core``  0.0, bound   held at 1      ``sg13g2_buf_4``
``rst_cfg_n``                              in   ``clk_cfg``   0.0, bound   held at 1      ``sg13g2_buf_4``
=========================================  ===  ============  ===========  =============  ====================

The pixel stream's budget assumes that the imager interface abuts the
block, and the score stream's that the packetizer sits across a channel.
The scan ports have no budget from the tester side, so each gets 30% of the
period. In the functional mode, where ``scan_en`` and ``test_mode`` are held
at 0, that is 1.875 ns at 160 MHz and 2.143 ns at 140 MHz, and in shift and
capture it is 12.0 ns of the 40 ns tester period.
In those modes the functional ports keep 3.2 ns (10.0 ns on the register
port). The resets carry no budget: each is bounded to one ``clk_core``
period from its pin, as described under resets. The models allow at most
0.30 pF on every output and 0.60 pF on ``scan_out``.

Test mode and scan
------------------

In functional use, hold ``test_mode`` and ``scan_en`` at 0. Each
``scan_out`` bit is buffered from the last register of its chain, so it
toggles in functional use and carries no meaning.

Every flip-flop of the function is a scan flip-flop in one of eight chains,
from ``scan_in[i]`` to ``scan_out[i]``, which the flow stitches by location
and balances. The 100 spare flip-flops are of the scan type too, but they
are on no chain and their scan enables are tied low (spare cells). The
order of every chain is in ``build/flow/scan_chains.txt``. Release 3.2 has
15,691 scan flip-flops in the chains below, the two of
``u_status_reset_sync`` (on chain 3) added to the 15,689 of releases 3.0
and 3.1.

=====  ========================  ======================================
chain  registers in 3.2          clocks
=====  ========================  ======================================
0      1,961                     ``clk_core``
1      1,961                     ``clk_core``
2      1,962                     ``clk_core``
3      1,961                     ``clk_core``
4      1,961                     ``clk_core``
5      1,962                     ``clk_core``
6      1,961                     ``clk_core``
7      1,962                     ``clk_core``, then a lockup latch
                                 (``sg13g2_dllrq_1``), then ``clk_cfg``
=====  ========================  ======================================

Chain 7 passes to ``clk_cfg`` through its lockup latch and ends in the
``clk_cfg`` domain. Its registers after the latch are the register file
with ``FLOOR`` and its holding register, the register side of the crossing
and its reset synchronizer, 174 after 1,788 on ``clk_core``. To test:

#. Hold ``rst_core_n`` and ``rst_cfg_n`` at 1, since a reset during the test
   would clear the chains.
#. Set ``test_mode`` to 1 before the first shift and keep it there to the
   end of the test. It holds every clock gate open through the gates' test
   enables and passes the reset pins straight through their synchronizers,
   so a 0 shifting through a synchronizer cannot reset the design. It is
   static, so no mode times its paths; change it only while both clocks are
   stopped.
#. Drive ``clk_core`` and ``clk_cfg`` from the tester at 25 MHz, in phase.
   The SDCs time the lockup latch of chain 7 and every path between the two
   domains as ordinary paths, which holds only while the clocks are in
   phase.
#. Set ``scan_en`` to 1 and shift as many cycles as the longest chain has
   registers (1,962) to load or unload every chain. For a capture, set it
   to 0 after the last shift edge, give one clock edge, and set it to 1
   again after that edge.
#. After the test, assert and release ``rst_core_n`` before any functional
   use. The lanes' control word registers and the slot decoder's counters
   and pass registers hold whatever the last shift or capture left, and such
   a word can request any SRAM access, so a core that runs on from it can
   write any SRAM word (design review, W6). The reset returns every word
   register to 0 and every counter to idle, and the core then rewrites the
   reset basis and means, as after any core reset.
#. Assert ``rst_cfg_n`` as well, before ``rst_core_n`` is released.
   The register file sits on chain 7 and also keeps the last shift's bits,
   so ``LINE_LENGTH`` and ``RANK`` can hold values out of range, and
   ``THRESHOLD`` and ``FLOOR`` any value. That includes a ``THRESHOLD`` of
   0 in release 3.1.1, where no write can set it. The core takes these
   values when it leaves reset (design review, T1). The register reset
   returns them to their reset values.

``scan_en`` reaches the scan multiplexers through a buffer tree that a flow
stage of its own builds once the chains are stitched
(``flow/scan_enable_tree.tcl``). The stage finds the scan enables by query,
as the ``SCE`` pins on the port's net, which the spare flip-flops' tied
scan enables are not, and splits them by place into groups
of at most eight, cutting the longer side of each set in turn. Each group
gets a buffer at its centroid, moved out of the SRAM halos, and the buffers
are grouped the same way, level by level, up to a single root. A buffer
beside the ``scan_en`` pin drives the root. Eight is the kit's Liberty
fanout limit, which sign-off checks. Each buffer is the smallest
``sg13g2_buf`` cell whose drive resistance times its estimated load stays
within 0.2 ns at the slow corner, so small cells serve the short leaf nets
and ``sg13g2_buf_16`` the long nets across the die. For release 3.2's
layout the stage built the following tree:

=====  =====  ===============  ==================================================
level  cells  loads each       cells by type
=====  =====  ===============  ==================================================
1      1      the root         ``sg13g2_buf_16`` beside the pin
2      1      4                ``sg13g2_buf_16``, the root
3      4      7 or 8           ``sg13g2_buf_16``
4      31     8 at most        30 ``sg13g2_buf_8``, 1 ``sg13g2_buf_16``
5      246    8 at most        161 ``sg13g2_buf_4``, 83 ``sg13g2_buf_2``,
                               2 ``sg13g2_buf_8``
6      1,962  8 scan enables   1,807 ``sg13g2_buf_2``, 152 ``sg13g2_buf_4``,
              at most          3 ``sg13g2_buf_8``
=====  =====  ===============  ==================================================

The stage marks the tree's cells and nets ``dont_touch``, so no later repair
resizes, removes or buffers them. On release 3.0 the routed layout held the
same 2,245 cells. The stage also measures the tree's shortest delay at the
fast corner and adds delay cells before the root while that is under
0.3 ns, so that the scan enables keep their hold against the registers'
clock spread. Release 3.2's tree takes 1.323 ns there on placement
estimates and needs none. The ECO of release 2.0.1 had hung its 217 new
scan flip-flops on release 2.0's tree through 33 buffers of its own, in 8
levels.

The capture mode times ``scan_en`` at 25 MHz with a 12 ns budget at the
port (``make scan-enable-report``, the same script on each release's
routed database). It was not run on the layouts of releases 3.1 and 3.2,
so the table ends at release 3.0.

=======  ===========================  =====================  ===================
release  delay from the port, slow    setup slack, slow      hold slack, slow
         and fast corner (ns)         corner (ns)            and fast (ns)
=======  ===========================  =====================  ===================
3.0      1.13 to 1.95, 0.50 to 0.87   25.48                  0.787, 0.318
2.0.1    0.93 to 2.53, 0.47 to 1.21   24.82                  0.465, 0.315
2.0      1.34 to 1.83, 0.63 to 0.85   25.14                  1.28, 0.55
=======  ===========================  =====================  ===================

In release 2.0.1 the latest arrival and the smallest hold slack were at the
ECO's new flip-flops. The capture mode also times every functional path and
every crossing between the two clocks at 25 MHz, both corners. On release
3.2 sign-off read a worst setup slack of 18.26 ns in that mode at the slow
corner, and a worst hold slack of 0.315 ns at the slow corner and 0.084 ns
at the fast one. These are the same at both grades, since the mode does not
depend on the grade.

``make scan-shift`` checks the shift on the routed netlist in Verilator,
with both clocks in phase at 25 MHz, by shifting 0011 through all eight
chains and comparing every ``scan_out`` bit after the chain's length. The
SRAMs are in no chain, and no test patterns are handed over. On release
3.2's routed netlist it passed with 31,597 bits checked over 5,910 cycles.
Patterns made for an earlier release do not fit release 3.2, whose chains
are stitched again, so generate them from release 3.2's netlist.

SRAMs
-----

The eight SRAMs are the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist``, one per
lane (``g_lane[0].u_lane.u_sram.u_macro`` to
``g_lane[7].u_lane.u_sram.u_macro``), in two columns of four at the west
and east core edges. The block ties their control inputs as follows:

* ``A_DLY`` is tied to 1, the macro's default timing.
* The BIST port is idle. ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,
  ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and
  ``A_BIST_BM`` are tied to 0, and no pin of the macro reaches them, so the
  chip has no memory test access.
* ``A_BM`` is all ones, since every write is a whole word.

You load nothing into the SRAMs. After a core reset the core writes the
reset basis itself before it accepts a beat, and the rest of their contents
come from the pixel stream. The models use the kit's SRAM timing at 1.08 V,
125 C and at 1.32 V, -55 C, while the standard cells' fast corner is at
-40 C.

The middle SRAMs of each column stand 6 um apart, with their array halves
facing. ``make wells`` runs the kit's wells rules on the whole GDS, inside
the SRAMs' own layout too, and ``make signoff`` runs it last. They found no
marker on the GDS of release 2.0 (run record "Release 2.0: lane state in
the SRAM, a designed scan enable tree, a smaller outline"), of releases
2.0.1, 3.0, 3.1 and 3.2, and sign-off's DRC reported none. Release 1.0
stood the pair 2 um apart, and sign-off's DRC, which keeps the kit's SRAMs
as black boxes, then kept their facing array n-wells without the taps and
reported 1,032 markers of ``NW.b1`` inside them. The real layout of 1.0 had
none either, so your chip's DRC will report none at these SRAMs (run record
"Release 1.1: no wells marker at the SRAMs, a faster testbench").

The SRAM's Liberty that the flow reads, from the ihp-sg13g2 platform of
OpenROAD-flow-scripts, gives the read data pins ``A_DOUT`` a
``max_capacitance`` of 6.4e-14, in a library whose capacitance unit is the
picofarad. Read as written, that limit is broken by every load. Its delay
tables for ``A_DOUT`` end at 0.064 pF, so 64 fF is the limit meant, and the
block's flow reports those pins against 64 fF. If your timing tool reads
that Liberty with the block's netlist, it reports every ``A_DOUT`` pin over
its limit, and you judge them against 64 fF instead. The kit's own SRAM
Liberty in ``libs.ref`` gives 0.064, which is the same limit.

Spare cells
-----------

From release 3.1 on, the layout holds 50 groups of spare cells among the
logic, so that a later fix can be made on the routed layout by changing
metal and via masks alone. Every group holds the same 21 spares and 7 tie cells, 28 cells in
all, so the layout holds 1,400 spare cells with 18,688 um2 of cell area,
which the outline counts.

===================  =====  ===============================================
cell                 count  inputs
===================  =====  ===============================================
``sg13g2_sdfrbp_1``  2      ``D``, ``SCD``, ``SCE`` and ``RESET_B`` on
                            tie-low, ``CLK`` on the clock
``sg13g2_nand2_1``   4      tie-low
``sg13g2_nor2_1``    4      tie-low
``sg13g2_inv_1``     2      tie-high
``sg13g2_a21oi_1``   2      tie-low
``sg13g2_o21ai_1``   2      tie-low
``sg13g2_mux2_1``    2      tie-low
``sg13g2_xor2_1``    1      tie-low
``sg13g2_xnor2_1``   1      tie-low
``sg13g2_buf_4``     1      tie-high
``sg13g2_tielo``     6      drives at most 8 spare inputs
``sg13g2_tiehi``     1      drives the inverters and the buffer
===================  =====  ===============================================

Every spare output is open. The inverters and the buffer sit on the
tie-high, so that every group offers a 1 that a fix can take by metal
alone, for example for a NAND2 used as an inverter or for a MUX2's select.
A spare is named ``spare_<group>_<cell>_<index>``, for example
``spare_lane0_nand2_1_0``, a tie cell ``spare_<group>_tielo_<index>`` or
``spare_<group>_tiehi_0``, and a tie net ``spare_<group>_low_<index>`` or
``spare_<group>_high_0``.

The groups are placed from the data flow and found by query. The flow
inserts them in detailed placement, after the scan chains and the scan
enable tree are built, and legalizes them with the rest of the cells.

=========================================  =====  =================================  ==============
groups                                     count  place                              flip-flop
                                                                                     clock
=========================================  =====  =================================  ==============
``lane0`` to ``lane7``                     8      the register centroid of the       ``clk_core``
                                                  lane
``slot_decoder``, ``tree``, ``score``,     8      the register centroid of the       ``clk_core``
``update_engine``, ``rsqrt``, ``output``,         unit
``intake``, ``synchronizers``
``register_port``                          1      the register centroid of the       ``clk_cfg``
                                                  register file
``grid_<column>_<row>``                    33     in 300 um tiles of the core,       ``clk_core``
                                                  numbered from its lower left
                                                  corner
=========================================  =====  =================================  ==============

A grid group stands where the cells leave room. In each tile the flow
takes the point, clear of the unit groups, whose cell density over a 60 um
window lies nearest the core's mean, and it skips tiles where that density
lies outside 0.10 to 0.75. In release 3.2, 56 tiles qualified against a
mean of 0.34, and the 33 nearest the mean got a group, each at least
150 um from the others.

The spare flip-flops are clocked as ordinary sinks from the ungated net of
their domain's clock port, through the clock tree, and their reset is held
asserted, so they hold 0. A flip-flop with a tied clock would be an
unclocked register in every mode's timing. They join no scan chain and no
scan enable net, since the scan stitch, the scan enable tree and the
floorplan check skip the ``spare_`` prefix. The spare gates, the tie cells
and the tie nets are kept from timing repair.

``make spare-report`` lists each group with its cells, place and the cell
density around it, and for each lane and spine unit the distance from its
cells' centroid to the nearest group and the spare types within 150 um. It
fails on a group count or a group mix other than the plan's, a spare input
that is not on a tie cell of its own group at the level in the table above,
a spare output that drives a net, a spare clock that does not come from its
domain's port through buffers, and a lane or unit with no group within
150 um. On release 3.2's routed layout it passed with 50 groups and
1,400 cells, none of them in use. The nearest group lay 32.1 to 55.3 um
from each lane's centroid and 1.5 to 5.7 um from each spine unit's, and at
least a whole group's mix of spares lay within 150 um of each.

A fix on the spares maps the changed logic onto the spares of the nearest
group. It takes each used input off its tie net, joins it to the logic it
needs, cuts the branches that the spares replace, and routes the changed
nets alone, with every other wire held. No cell is added, removed, moved or
resized, so the base layers (wells, active, poly, contacts, the cells and
the fill) stay as they are. The ports, pins, pin order, outline and clock
tree stay too, and so do TopMetal2, TopVia2, TopMetal1, TopVia1, Metal5
and Via4, which hold the grid. A net with a wire on one of these layers
keeps its whole wiring and gets a new branch below them, since rerouting
it would change a frozen layer. The antenna rule must hold on the changed
routes without a diode, since a diode would change the base layers.
Release 3.1.1 made its fix this way on eleven spares of release 3.1's
``register_port`` group (release 3.1.1). Release 3.2 does not contain that
fix, and all of its 1,400 spares are free.

Release 3.1.1
-------------

Release 3.1.1 changes the register port alone, as the interface document
specifies. A ``THRESHOLD`` write whose bits 7:0 are 0 is refused as an
out-of-range write, as a ``LINE_LENGTH`` or ``RANK`` write out of range
is. ``THRESHOLD`` keeps its value, STATUS bit 4 is set, and the write is
acknowledged in the cycle after the request. Bits 31:8 are still ignored,
so writes of 0x100 and 0xFFFFFF00 are refused too. A multiple of 0 reduced
the flag rule to a score above ``FLOOR`` and, with ``FLOOR`` at its reset
value of 0, flagged nearly every pixel. ``ID`` reads 0x48414402. Scores,
flags, the latency, the throughput and every other register and request
behave as in release 3.1.

The change is made on eleven spares of the ``register_port`` group: three
NOR2, two NAND2, two inverters, an AOI21, two MUX2 and the buffer, which
keeps the ``THRESHOLD`` address decode within the library's fanout of 8.
It touches 28 nets, 17 existing and 11 new. At commit d4f8eef,
``make eco-masks`` compares the routing of every net before and after the
ECO and lists the masks that change.

=======================================================  =============
layers                                                   release 3.1.1
=======================================================  =============
wells, active, poly, contacts (the base layers)          unchanged
Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4         changed
Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2     unchanged
=======================================================  =============

At commit d4f8eef, release 3.1.1 is built on release 3.1's routed database
with ``make gds views`` followed by ``make eco-synth eco-gds eco-views``,
which work in ``build/eco`` (earlier releases). Its LEF keeps release
3.1's pins and outline, and its Liberty models differ from release 3.1's in
the timing of the register port. The SDCs are the same. Sign-off holds the
layout to release 3.1's cells, places, ports, pins, outline and clock tree
and to the frozen layers above, with no cell added, removed, moved or
resized and at most 28 nets rerouted (``colonsay_had_eco.layout.toml``, in
``signoff/`` at that commit and in ``eco/signoff/`` at later ones). Both
configurations of release 3.1.1 passed that sign-off in full, with every
frozen item unchanged and 28 nets rerouted (run record "Release 3.1.1: a
metal-only ECO on the spare cells").

What the views do not carry
---------------------------

* The Liberty models are abstract models of one routed layout, with
  boundary arcs only. Nothing inside the block can be timed again from them.
* They model the functional mode alone. They are written from the
  functional SDC, which holds ``scan_en`` and ``test_mode`` at 0, so those
  two pins have no arcs. To time the shift or capture mode in the chip, use
  the netlist and SPEF with ``colonsay_had_shift.sdc`` or
  ``colonsay_had_capture.sdc``.
* The models read some inputs' hold better than the block does. In release
  3.2 that was up to 0.026 ns at ``s_pix_tlast`` and 0.012 ns at
  ``s_pix_tvalid``, as noted under hand-off views.
* The models know nothing of the spare cells. The netlist, the DEF and the
  GDS hold them.
* The model writer leaves out path exceptions given with ``-through`` or
  ``-to`` and warns at both corners that the models may be too tight where
  such an exception applies.
* The models carry no power data, neither leakage nor internal power.
* Both SPEF files come from the kit's single nominal extraction rules file,
  so both describe the same nominal extraction and no RC corner is handed
  over. Sign-off, by contrast, scales the nominal capacitance by 1.12 and
  0.88 for its maximum and minimum RC.
* The netlist has no supply ports and no fill cells. Filler cells are in
  the DEF and the GDS only, and no view carries metal fill, which is the
  chip's (fill and density).
* The abstract's obstructions below TopMetal2 are no full cover, as noted
  under outline and pins.
