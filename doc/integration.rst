Colonsay-HAD integration notes
==============================

``colonsay_had`` is the subspace anomaly detector of the payload processor,
delivered as one flat hardened macro on IHP SG13G2. It takes a pushbroom
pixel stream of 128 bands, scores every pixel by its energy outside a
background subspace of rank 1 to 8 that it re-estimates on every line, and
flags a pixel when that score exceeds a programmable multiple of the
previous line's reference and a programmable floor. It contains eight lanes
with one 256 x 64 single-port SRAM each, a reduction tree, a score unit and
an update engine. The datapath runs on ``clk_core`` at 160 MHz or 140 MHz
and the register port on ``clk_cfg`` at 50 MHz. The interface document
specifies the ports and registers, and the specification gives the
algorithm, floorplan and clocking. These notes give what you need to place,
connect, time and test the macro in the chip.

Release 3.0
-----------

Release 3.0 is a new layout of release 2.0.1's function, built from
synthesis and closed at 160 MHz. Its ports, its registers with ``FLOOR`` at
address 5, every score and flag, the throughput of one pixel every 160
cycles and the latency of 167 cycles are those of release 2.0.1. The RTL
changes only inside, where the 160 MHz grade needs it (the specification),
and nothing of that is seen at the ports.

The same layout is signed off at two ``clk_core`` grades, each against the
locked limits of its own sign-off configuration. ``make signoff`` runs both
on one build.

=======  ========  ====================  =================================  ====================
grade    period    latency (167 cycles)  sign-off configuration             limits
=======  ========  ====================  =================================  ====================
160 MHz  6.25 ns   1,043.75 ns           ``signoff/colonsay_had_160.toml``  the grade's own
140 MHz  7.142 ns  1,192.7 ns            ``signoff/colonsay_had.toml``      the requirements'
=======  ========  ====================  =================================  ====================

The two configurations share ``signoff/colonsay_had.common.toml`` and give
the ports the same budgets in nanoseconds, since the neighbours' delays come
from their own cells and wires and not from the period. They differ in the
``clk_core`` period and in the bounds taken from it: the crossings between
the two clocks, the reset inputs and the functional budget of the scan
ports. You can clock the chip at either grade with the same views.

A figure in these notes that was measured on release 2.0.1's layout, and
not yet on release 3.0's, names release 2.0.1.

Hand-off views
--------------

Release 3.0 hands over the files below. The LEF and both Liberty models
are committed in ``release/``, each opening with a line that names the
commit of the sources they were built from, and the rest is rebuilt from
the checkout. Sign-off's ``rebuilt`` check holds the committed files equal
to a rebuild in both configurations. ``make gds views`` builds the GDS and
final database in ``build/flow/final`` and the views in
``build/flow/views``, running synthesis and the layout flow first where
they are out of date, and setting ``FLOW_DIR`` moves the two folders.
``make release-views`` copies the LEF and models into ``release/`` and
refuses sources with uncommitted changes. The views of releases 2.0 and
2.0.1 stay in their own commits (earlier releases).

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
The shift and capture SDCs do not depend on the grade, and apart from the
period and the bounds taken from it the SDCs are those of release 2.0.1.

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
with the block's (``tests/README.rst``). Every difference must lie within
0.05 ns. On release 3.0's layout, with the models of the 160 MHz grade,
the largest was 0.034 ns at the slow corner and 0.026 ns at the fast one,
both on the setup of ``s_pix_tvalid``, where the model was pessimistic.
The same input had the largest hold difference, read 0.033 ns better than
the block at the slow corner and 0.022 ns better at the fast one, on hold
slacks of 0.567 and 0.258 ns. The model read the hold of ``s_pix_tlast``
up to 0.030 ns better and that of ``s_pix_tuser`` up to 0.012 ns better,
and that of every other input at most 0.002 ns better. The outputs agreed
within 4 ps. Keep at least that much hold margin at ``s_pix_tvalid`` and
``s_pix_tlast``.

All SDCs source the SDC procedures of the sign-off installation
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which places each port
budget at the mean clock arrival of the block's registers. Read them where
that file is installed, and set ``clock_tree_built`` to 1 first when you
time the routed netlist, so that the clocks are propagated. The capture
SDC sources the shift SDC from its own folder.

Take all views from one release and one build. They describe one routed
layout, and a new run of the flow changes them.

Changing from release 2.0.1 to 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 needs no change in software, on the register bus or on the
streams, and its ``clk_core`` can stay at 140 MHz or run at 160 MHz. Its
layout is new, so take every view of release 3.0 and none of release
2.0.1's:

* The outline is recomputed at 46% utilization of the new cell and SRAM
  area, near 1.6:1 and within the die area limit. The pins keep their sides
  and layers, but the flow places them along the new edges, so their
  positions and the supply straps move (outline and pins).
* The Liberty models, netlist and SPEF describe the new layout. Time the
  chip with the functional SDC at the grade you run (clocks).
* The scan chains are stitched again, so their lengths and order change,
  and scan patterns must be generated again (test mode and scan).

If you come from release 2.0, note also that ``cfg_wdata[30:11]`` feed
``FLOOR`` from release 2.0.1 on. Drive all of ``cfg_wdata[30:0]`` from the
bus. Software tells release 2.0 from the later releases by writing a value
other than 0 to address 5 and reading it back (interface document).

Earlier releases
----------------

Releases 2.0 and 2.0.1 were signed off at 140 MHz alone. Release 2.0.1 is
release 2.0 with ``FLOOR``, made as an ECO on release 2.0's routed
database. Their views, their integration notes with their own figures and
their make targets stay in their release commits, and make rebuilds each
release from a checkout of its commit.

=======  ========  =======================  ======================================
release  commit    committed views          rebuild, then sign off
=======  ========  =======================  ======================================
2.0.1    3494a93   ``release/2.0.1/``       ``make gds views eco-gds eco-views``,
                                            then ``make signoff``
2.0      98f3f7c   ``release/``             ``make gds views``, then ``make signoff``
=======  ========  =======================  ======================================

Use a checkout of its own for each, with an empty build folder, for example
``git worktree add ../colonsay-had-2.0.1 3494a93``. In the checkout of
3494a93, ``make gds views`` builds release 2.0's layout, whose sources that
commit holds frozen, and ``make eco-gds eco-views`` runs the ECO on it into
``build/eco``. ``make signoff`` then signs off release 2.0.1
(``signoff/colonsay_had_eco.toml``) and release 2.0
(``signoff/colonsay_had.toml``), each followed by its own checks. The
release run of that commit took 72 minutes (``runs/12_release_2_0_1.rst``).
The checkout of 98f3f7c builds and signs off release 2.0 alone, in 71
minutes and then its own checks.

Outline and pins
----------------

The macro is a rectangle of class ``BLOCK``, with its origin at the lower
left corner, its long side along the data flow from west to east, and its
core sized at 46% utilization near 1.6:1. Release 3.0's macro is
2,955.84 x 1,859.76 um (5.50 mm2). The core sits 10.08 um inside the west
and east edges and 11.34 um inside the north and south edges. Signal pins
are 0.20 x 0.72 um rectangles on the boundary, on Metal3 on the west and
east edges and on Metal4 on the north and south edges. The positions below
are the pins' lower left corners, read from release 3.0's LEF.

=====  ======  =========================================================  ========================
side   layer   pins                                                       position (um)
=====  ======  =========================================================  ========================
north  Metal4  ``clk_core``                                               x 1,477.82
north  Metal4  ``clk_cfg``                                                x 1,492.22
north  Metal4  ``rst_cfg_n``                                              x 1,439.42
north  Metal4  ``rst_core_n``                                             x 854.78
north  Metal4  ``cfg_req``, ``cfg_we``, ``cfg_addr[3:0]``,                x 1,460.54 to 1,576.70
               ``cfg_wdata[10:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
north  Metal4  ``cfg_wdata[31]``, not read                                x 801.02
north  Metal4  ``cfg_wdata[30:11]``, not read in release 2.0              x 1,510.46 to 1,552.70
west   Metal3  ``s_pix_tdata[27:16]``, ``s_pix_tdata[11:0]``,             y 477.44 to 1,529.12
               ``s_pix_tvalid``, ``s_pix_tlast``, ``s_pix_tuser``,
               ``s_pix_tready``
west   Metal3  ``s_pix_tdata[31:28]``, not read                           y 142.28 to 144.80
west   Metal3  ``s_pix_tdata[15:12]``, not read                           y 1,714.76 to 1,717.28
east   Metal3  ``m_score_tdata[31:0]``, ``m_score_tvalid``,               y 1,475.36 to 1,577.00
               ``m_score_tlast``, ``m_score_tuser``, ``m_score_tready``
south  Metal4  ``test_mode``                                              x 1,424.06
south  Metal4  ``scan_out[7:0]``                                          x 1,473.98 to 1,482.62
south  Metal4  ``scan_en``, ``scan_in[0]``                                x 801.02, 801.98
south  Metal4  ``scan_in[3:1]``                                           x 802.94 to 804.86
south  Metal4  ``scan_in[7:4]``                                           x 2,149.82 to 2,154.62
=====  ======  =========================================================  ========================

The inputs marked as not read are the bits that the interface document
declares ignored: 9 from release 2.0.1 on, and 29 in release 2.0, which
reads none of ``cfg_wdata[30:11]`` either. They have no timing arcs in the
models, and you can either drive them from the bus or tie them. In release
3.0 the bits that release 2.0 does not read lie among the rest of the
register port, so the register bus reaches the north edge in one place.
Only ``cfg_wdata[31]``, which no release reads, lies about 660 um west of
the port.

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
and length follow the outline. The table gives release 3.0's straps, read
from its LEF.

=====  =======  =====  ==============  =================  ==================
net    straps   width  pitch per net   centre x (um)      y (um)
=====  =======  =====  ==============  =================  ==================
VSS    37       5 um   80 um           30.08 + 80k        10.71 to 1,849.05
VDD    36       5 um   80 um           70.08 + 80k        11.12 to 1,848.64
=====  =======  =====  ==============  =================  ==================

Below the straps, horizontal Metal5 straps (2.0 um wide, 30.24 um pitch)
run over the cells and the SRAMs and join every SRAM's Metal4 supply
stripes, and Metal1 rails run along every row.

On the sustained workload of the testbench (run ``workload``, a pixel every
160 ``clk_core`` cycles), sign-off's power check read 109.8 mW on release
3.0 at 160 MHz and 96.0 mW at 140 MHz, at the typical corner (1.20 V,
25 C). The clock network takes 32.4 and 28.4 mW of these. The 160 MHz
configuration holds the block to at most 117 mW on this workload at
160 MHz. Size your supply for the slow and fast corners on your own, since
no power was computed there.

Connect the straps from your TopMetal2 grid. The block's static IR drop is
judged against a limit of 3% with the block fed where horizontal TopMetal2
straps at a 100 um pitch cross every TopMetal1 strap, at y = 50, 150 and so
on up the outline. ``make power-sources`` writes these feed points into
``signoff/colonsay_had.power.toml``, which both configurations read. On
release 3.0's outline they are 648 on ``VDD`` and 666 on ``VSS``, up to
y = 1,750 um. On the sustained workload at the typical corner, sign-off
read an IR drop of at most 0.088% at 160 MHz and 0.077% at 140 MHz. That
result holds only if your grid feeds the block at least this densely. With sparser or differently placed straps, the IR drop
must be judged again with your own feed points.

Fill and density
----------------

The block carries filler cells in every free site of its rows but no metal
or active fill. Sign-off runs the kit's main rules on the layout. The extra
rules ran once on release 3.0's layout, in a run of their own: 862 rules,
no marker outside the SRAMs, in 4,492 s (``runs/13_grade_160.rst``). No density rule is run, since the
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
release 3.0's models it is 5.844 ns at the slow corner and 2.530 ns at the
fast one on ``clk_core``, and 4.030 and 2.022 ns on ``clk_cfg``.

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
release 3.0's layout it gave the following.

=============  ======  =========  ==================================  ========
clock          corner  registers  insertion delay, mean (range) (ns)  skew (ns)
=============  ======  =========  ==================================  ========
``clk_core``   slow    15,515     2.575 (2.266 to 2.820)              0.555
``clk_core``   fast    15,515     1.125 (0.985 to 1.276)              0.291
``clk_cfg``    slow    174        2.611 (2.598 to 2.642)              0.043
``clk_cfg``    fast    174        1.102 (1.098 to 1.114)              0.017
=============  ======  =========  ==================================  ========

In release 3.0 the SRAM clock pins see the clock at 1.465 to 1.742 ns at
the slow corner, 0.966 to 1.058 ns ahead of their lanes' registers, and at
0.659 to 0.803 ns at the fast corner, 0.411 to 0.452 ns ahead. The clock
tree stage's own check read leads of 1.087 to 1.205 ns at the slow corner
on estimated wires. The 156 ``clk_core`` registers at the ports lie within
0.178 ns of the mean arrival at the slow corner and within 0.089 ns at the
fast one, and the 94 ``clk_cfg`` port registers within 0.031 ns and
0.012 ns. The models carry the insertion delay on both clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``), so that your clock
tree can balance the macro against its neighbours.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, ``rst_core_n`` in ``clk_core`` and ``rst_cfg_n`` in ``clk_cfg``. You
can therefore assert and release either one at any time with respect to
the clocks, and the two are independent.

==============  ============  =======================================  ===========================================
reset           domain        while asserted                           after release
==============  ============  =======================================  ===========================================
``rst_core_n``  ``clk_core``  the detector returns to its reset        the core writes the reset basis into the
                              state and loses the image in flight,     SRAMs and takes the register values from
                              the scores in the FIFO and the running   ``clk_cfg``, then discards beats until one
                              step. ``s_pix_tready`` and               carries ``s_pix_tuser``
                              ``m_score_tvalid`` are low
``rst_cfg_n``   ``clk_cfg``   the registers return to their reset      the reset values cross to the core as a
                              values, STATUS is cleared and            normal transfer and apply at the next
                              ``cfg_ack`` is low                       image start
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
carry this as a setup arc from each reset pin to its own clock. While
``test_mode`` is 1, each synchronizer passes its pin straight through.

Timing budgets at the ports
---------------------------

The budgets are the delays that the chip side of each interface may take,
as input and output delays of the block's SDCs. Each is counted from the
clock at the block's registers (the mean arrival of the block's tree), so
they assume that your tree balances the block's insertion delay against the
registers on the other side. The minimum is 0.0 ns on every port. Both
sign-off configurations state the same budgets for each mode, and only the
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

Every flip-flop is a scan flip-flop in one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``, which the flow stitches by location and
balances. The order of every chain is in ``build/flow/scan_chains.txt``.
Release 3.0 has 15,689 flip-flops, in the chains below.

=====  ========================  ======================================
chain  registers in 3.0          clocks
=====  ========================  ======================================
0      1,961                     ``clk_core``
1      1,961                     ``clk_core``
2      1,961                     ``clk_core``
3      1,961                     ``clk_core``
4      1,961                     ``clk_core``
5      1,961                     ``clk_core``
6      1,961                     ``clk_core``
7      1,962                     ``clk_core``, then a lockup latch
                                 (``sg13g2_dllrq_1``), then ``clk_cfg``
=====  ========================  ======================================

Chain 7 passes to ``clk_cfg`` through its lockup latch and ends in the
``clk_cfg`` domain. Its registers after the latch are the register file
with ``FLOOR`` and its holding register, the register side of the crossing
and its reset synchronizer, 174 in release 3.0 after 1,788 on
``clk_core``. To test:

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
   registers (1,962 in release 3.0) to load or unload every chain. For a
   capture, set it to 0 after the last shift edge, give one clock edge, and
   set it to 1 again after that edge.
#. After the test, assert and release ``rst_core_n`` before any functional
   use. The lanes' control word registers and the slot decoder's counters
   and pass registers hold whatever the last shift or capture left, and such
   a word can request any SRAM access, so a core that runs on from it can
   write any SRAM word (design review, W6). The reset returns every word
   register to 0 and every counter to idle, and the core then rewrites the
   reset basis and means, as after any core reset.
#. Assert ``rst_cfg_n`` as well, before ``rst_core_n`` is released.
   The register file sits on chain 7 and also keeps the last shift's bits,
   so ``THRESHOLD`` can hold 0, which no write can set from release 3.1.1
   on, ``LINE_LENGTH`` and ``RANK`` can hold values out of range, and
   ``FLOOR`` any value. The core takes these values when it leaves reset
   (design review, T1). The register reset returns them to their reset
   values.

``scan_en`` reaches the scan multiplexers through a buffer tree that a flow
stage of its own builds once the chains are stitched
(``flow/scan_enable_tree.tcl``). The stage finds the scan enables by query,
as the ``SCE`` pins on the port's net, and splits them by place into groups
of at most eight, cutting the longer side of each set in turn. Each group
gets a buffer at its centroid, moved out of the SRAM halos, and the buffers
are grouped the same way, level by level, up to a single root. A buffer
beside the ``scan_en`` pin drives the root. Eight is the kit's Liberty
fanout limit, which sign-off checks. Each buffer is the smallest
``sg13g2_buf`` cell whose drive resistance times its estimated load stays
within 0.2 ns at the slow corner, so small cells serve the short leaf nets
and ``sg13g2_buf_16`` the long nets across the die. For release 3.0's
layout the stage built the following tree:

=====  =====  ===============  ==================================================
level  cells  loads each       cells by type
=====  =====  ===============  ==================================================
1      1      the root         ``sg13g2_buf_16`` beside the pin
2      1      4                ``sg13g2_buf_16``, the root
3      4      7 or 8           ``sg13g2_buf_16``
4      31     8 at most        ``sg13g2_buf_8``
5      246    8 at most        171 ``sg13g2_buf_4``, 74 ``sg13g2_buf_2``,
                               1 ``sg13g2_buf_8``
6      1,962  8 scan enables   1,805 ``sg13g2_buf_2``, 157 ``sg13g2_buf_4``
              at most
=====  =====  ===============  ==================================================

The stage marks the tree's cells and nets ``dont_touch``, so no later repair
resizes, removes or buffers them, and the routed layout holds the same
2,245 cells. It also measures the tree's shortest delay at the fast corner
and adds delay cells before the root while that is under 0.3 ns, so that
the scan enables keep their hold against the registers' clock spread. This
tree takes 1.35 ns there on placement estimates and needs none. The ECO
of release 2.0.1 had hung its 217 new scan flip-flops on release 2.0's
tree through 33 buffers of its own, in 8 levels.

The capture mode times ``scan_en`` at 25 MHz with a 12 ns budget at the
port (``make scan-enable-report``, the same script on each release's
routed database).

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
3.0 sign-off read a worst setup slack of 18.41 ns in that mode at the slow
corner, and a worst hold slack of 0.294 ns at the slow corner and 0.079 ns
at the fast one. These are the same at both grades, since the mode does not
depend on the grade.

``make scan-shift`` checks the shift on the routed netlist in Verilator,
with both clocks in phase at 25 MHz, by shifting 0011 through all eight
chains and comparing every ``scan_out`` bit after the chain's length. The
SRAMs are in no chain, and no test patterns are handed over. Patterns made
for release 2.0.1 do not fit release 3.0, whose chains are stitched again,
so generate them for release 3.0.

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
marker on the GDS of release 2.0 (``runs/11_release_2_0.rst``), of release
2.0.1 or of release 3.0, and sign-off's DRC reported none. Release 1.0
stood the pair 2 um apart, and sign-off's DRC, which keeps the kit's SRAMs
as black boxes, then kept their facing array n-wells without the taps and
reported 1,032 markers of ``NW.b1`` inside them. The real layout of 1.0 had none either, so your
chip's DRC will report none at these SRAMs (``runs/08_release_1_1.rst``).

The SRAM's Liberty that the flow reads, from the ihp-sg13g2 platform of
OpenROAD-flow-scripts, gives the read data pins ``A_DOUT`` a
``max_capacitance`` of 6.4e-14, in a library whose capacitance unit is the
picofarad. Read as written, that limit is broken by every load. Its delay
tables for ``A_DOUT`` end at 0.064 pF, so 64 fF is the limit meant, and the
block's flow reports those pins against 64 fF. If your timing tool reads
that Liberty with the block's netlist, it reports every ``A_DOUT`` pin over
its limit, and you judge them against 64 fF instead. The kit's own SRAM
Liberty in ``libs.ref`` gives 0.064, which is the same limit.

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
  3.0 that was up to 0.033 ns at ``s_pix_tvalid``, 0.030 ns at
  ``s_pix_tlast`` and 0.012 ns at ``s_pix_tuser``, as noted under hand-off
  views.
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
