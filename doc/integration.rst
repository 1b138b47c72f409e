Colonsay-HAD integration notes
==============================

``colonsay_had`` is the subspace anomaly detector of the payload processor,
delivered as one flat hardened macro on IHP SG13G2. It takes a pushbroom
pixel stream of 128 bands, scores every pixel by its energy outside a
background subspace of rank 1 to 8 that it re-estimates on every line, and
flags a pixel when that score exceeds a programmable multiple of the
previous line's reference. It contains eight lanes with one 256 x 64
single-port SRAM each, a reduction tree, a score unit and an update engine.
The datapath runs on ``clk_core`` at 140 MHz and the register port on
``clk_cfg`` at 50 MHz. The interface document specifies the ports and
registers, and the specification gives the algorithm, floorplan and
clocking. These notes give what you need to place, connect, time and test
the macro in the chip.

Two releases of the macro are handed over. Release 2.0.1 is release 2.0
with a programmable threshold floor, the register ``FLOOR`` at address 5,
added by an ECO on release 2.0's routed database. A pixel is then flagged
only when its score also exceeds ``FLOOR``. The ports, the pin shapes, the
outline, the throughput of one pixel every 160 cycles, the latency of 167
cycles, every score, and every flag with ``FLOOR`` at 0 are those of release
2.0. These notes describe release 2.0.1 first and give release 2.0's files
and figures where the two differ. A figure that was measured on release 2.0
alone is marked as such.

Hand-off views
--------------

Each release hands over the files below. The LEF and both Liberty models
are committed, each opening with a line that names the commit of the
sources they were built from, and the rest is rebuilt from the checkout.
Sign-off's ``rebuilt`` check holds the committed files equal to a rebuild,
in each release's own sign-off configuration
(``signoff/colonsay_had_eco.toml`` for release 2.0.1).

=======================  ==============================  ==============================
                         release 2.0.1                   release 2.0
=======================  ==============================  ==============================
committed LEF and        ``release/2.0.1/``              ``release/``
models
GDS and final database   ``build/eco/final``             ``build/flow/final``
views                    ``build/eco/views``             ``build/flow/views``
rebuilt by               ``make eco-gds eco-views``      ``make gds views``
=======================  ==============================  ==============================

``make gds views`` runs synthesis and the layout flow first where they are
out of date, and setting ``FLOW_DIR`` moves its two folders. ``make eco-gds
eco-views`` starts from release 2.0's routed database, which it builds first
where it is out of date, and applies the ECO to it (``make eco-layout``,
scripts in ``eco/``). The files have the same names in both releases.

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

The SDCs of release 2.0.1 are those of release 2.0.

Each corner is written in a separate run of the place and route tool from
the final database, so that neither model takes the other corner's delays.
The run extracts the wires, writes the SPEF, reads it back and writes the
Liberty model, and the slow corner's run also writes the LEF. The models
are timed without driving cells, so every input arc is characterized over
its input transition and your own driver sets the slew.

``make eco-model-check`` holds each model of release 2.0.1 to the routed
block's own timing, and ``make model-check`` those of release 2.0. The
check reads the LEF and the model into a wrapper of one instance, applies
the functional SDC with the block's external arrival and required times at
every data port, and compares each port's setup and hold slack with the
block's (``tests/README.rst``). Every difference was within the allowed
0.05 ns.

=======  ==================  ==================  ==================
release  largest difference  largest difference  port
         at the slow corner  at the fast corner
=======  ==================  ==================  ==================
2.0.1    0.049 ns            0.037 ns            ``cfg_wdata[12]``
2.0      0.013 ns            0.010 ns            ``cfg_addr[2]``
=======  ==================  ==================  ==================

In release 2.0.1 the model is 0.049 ns pessimistic on the setup of
``cfg_wdata[12]`` at the slow corner, and reads its hold 0.045 ns better
than the block, on a hold slack of 1.65 ns. Both differences of release 2.0
are setup, where the model is pessimistic. At the pixel inputs the models
of both releases read the hold at most 0.009 ns better than the block, and
the outputs agree within 6 ps. Keep at least that much hold margin at the
pixel inputs.

All SDCs source the SDC procedures of the sign-off installation
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which places each port
budget at the mean clock arrival of the block's registers. Read them where
that file is installed, and set ``clock_tree_built`` to 1 first when you
time the routed netlist, so that the clocks are propagated. The capture
SDC sources the shift SDC from its own folder.

Take all views from one release and one build. They describe one routed
layout, and a new run of the flow or the ECO changes them.

Changing from release 2.0 to 2.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 takes the place of release 2.0 without a change at the top.
Compared line by line without their antenna lines, the two LEFs give every
pin the same shapes, layers, direction and use, and the same outline. Only
the routing obstructions differ, since the ECO changed wires inside the
block. Your routes over the block stay on TopMetal2 (outline and pins), so
you can swap the LEF without moving a wire at the top. Swap both Liberty
models with it, and take the netlist, SPEF and GDS of the same release.

The pins differ as follows:

* ``cfg_wdata[30:11]``, which release 2.0 never reads, feed ``FLOOR`` in
  release 2.0.1. Their LEF pins gain antenna data, and the models gain
  setup and hold arcs from them to ``clk_cfg``, where release 2.0's models
  have none. Drive all of ``cfg_wdata[30:0]`` from the bus, which serves
  both releases.
* ``test_mode`` also drives the scan enables of the clock gates that the
  ECO added, so its antenna data changes. Run your antenna check again
  with the new LEF.

Software tells the releases apart by writing a value other than 0 to
address 5 and reading it back. Release 2.0 reads 0, and ``ID`` reads the
same in both (interface document). Scan patterns need to be generated
again for release 2.0.1 (test mode and scan).

Outline and pins
----------------

The macro is 2,951.04 x 1,852.20 um (5.47 mm2), class ``BLOCK``, with its
origin at the lower left corner. The core sits 10.08 um inside the west and
east edges and 11.34 um inside the north and south edges. Signal pins are
0.20 x 0.72 um rectangles on the boundary, on Metal3 on the west and east
edges and on Metal4 on the north and south edges. The positions below are
the pins' lower left corners, read from the LEF, where they are the same in
both releases.

=====  ======  =========================================================  ========================
side   layer   pins                                                       position (um)
=====  ======  =========================================================  ========================
north  Metal4  ``clk_core``                                               x 1,475.42
north  Metal4  ``clk_cfg``                                                x 1,451.90
north  Metal4  ``rst_cfg_n``                                              x 1,415.42
north  Metal4  ``rst_core_n``                                             x 1,977.98
north  Metal4  ``cfg_req``, ``cfg_we``, ``cfg_addr[3:0]``,                x 1,419.26 to 1,500.86
               ``cfg_wdata[10:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
north  Metal4  ``cfg_wdata[31]``, not read                                x 801.02
north  Metal4  ``cfg_wdata[30]``, read in release 2.0.1 only              x 801.98
north  Metal4  ``cfg_wdata[29:11]``, read in release 2.0.1 only           x 2,123.90 to 2,149.82
west   Metal3  ``s_pix_tdata[27:16]``, ``s_pix_tdata[11:0]``,             y 454.76 to 1,482.92
               ``s_pix_tvalid``, ``s_pix_tlast``, ``s_pix_tuser``,
               ``s_pix_tready``
west   Metal3  ``s_pix_tdata[31:28]``, not read                           y 142.28 to 144.80
west   Metal3  ``s_pix_tdata[15:12]``, not read                           y 1,703.84 to 1,706.36
east   Metal3  ``m_score_tdata[31:0]``, ``m_score_tvalid``,               y 1,272.92 to 1,347.68
               ``m_score_tlast``, ``m_score_tuser``, ``m_score_tready``
south  Metal4  ``test_mode``                                              x 1,505.66
south  Metal4  ``scan_out[7:0]``                                          x 1,471.10 to 1,480.70
south  Metal4  ``scan_en``, ``scan_in[0]``                                x 801.02, 801.98
south  Metal4  ``scan_in[7:1]``                                           x 2,139.26 to 2,149.82
=====  ======  =========================================================  ========================

The inputs marked as not read are the bits that the interface document
declares ignored: 9 in release 2.0.1, and 29 in release 2.0, which reads
none of ``cfg_wdata[30:11]`` either. They have no timing arcs in the
models, and you can either drive them from the bus or tie them. The bits
that only release 2.0.1 reads lie apart from the rest of the register port,
bit 30 about 620 um west of it and bits 29:11 about 620 um east of it, so
the register bus reaches the north edge in three places.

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
block's grid, and every strap is part of the pin. The straps are the same in
both releases.

=====  =======  =====  ==============  =================  ==================
net    straps   width  pitch per net   centre x (um)      y (um)
=====  =======  =====  ==============  =================  ==================
VSS    37       5 um   80 um           30.08 + 80k        10.71 to 1,841.49
VDD    36       5 um   80 um           70.08 + 80k        11.12 to 1,841.08
=====  =======  =====  ==============  =================  ==================

Below the straps, horizontal Metal5 straps (2.0 um wide, 30.24 um pitch)
run over the cells and the SRAMs and join every SRAM's Metal4 supply
stripes, and Metal1 rails run along every row.

On the sustained workload of the testbench (run ``workload``, a pixel every
160 ``clk_core`` cycles), sign-off's power check read 97.2 mW on release
2.0 at the typical corner (1.20 V, 25 C), of which 29.3 mW in the clock
network. The README gives the figure of release 2.0.1. Size your supply for
the slow and fast corners on your own: no power was computed there.

Connect the straps from your TopMetal2 grid. The block's static IR drop is
judged against a limit of 3% with the block fed where horizontal TopMetal2
straps at a 100 um pitch cross every TopMetal1 strap, at y = 50, 150 and so
on to 1,750 um (648 feed points on ``VDD`` and 666 on ``VSS``, written by
``make power-sources`` into ``signoff/colonsay_had.power.toml``). With
these feed points sign-off read at most 0.046% (0.56 mV on ``VSS``) on
release 2.0, on the sustained workload at the typical corner, and the
sign-off of release 2.0.1 uses the same feed points. That result holds only
if your grid feeds the block at least this densely. With sparser or differently placed
straps, the IR drop must be judged again with your own feed points.

Fill and density
----------------

The block carries filler cells in every free site of its rows but no metal
or active fill. The layout of release 2.0 passed the kit's main rules in
its sign-off and the extra rules in a run of its own, with no marker
(``runs/11_release_2_0.rst``), and the sign-off of release 2.0.1 runs the
main rules on its layout. No density rule was run on either: the kit's
density rules are judged on a chip after its fill. The chip's fill must
therefore bring every layer inside the block's outline to the kit's density
windows:
Activ and GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2. Run it on the
merged GDS with the block in place, so that it keeps the kit's spacing to
every shape of the block, and keep it clear of:

* the eight SRAMs and their halos (6 um east and west, 12 um north and
  south of each): their layouts are the kit's, and nothing here checked
  fill against them or against their timing, so keep fill out of them
  unless the kit's SRAM documentation allows it;
* the signal pins and the first 2 um inside the block's edge, so that your
  routes reach every pin;
* the supply straps on TopMetal1 and the area where your TopMetal2 straps
  cross them.

The block's SPEF and sign-off timing count no fill. Metal fill adds
capacitance to the block's wires. The routed layout of release 2.0 keeps
0.391 ns of setup slack and 0.077 ns of hold slack, and the README gives
those of release 2.0.1, but the effect of your fill on them was not
computed. Time the block again with fill if your fill is dense on
Metal2 to Metal5.

Clocks
------

=============  ===========  ============  ============  ===================  =====================
clock          frequency    functional    shift and     uncertainty, setup   model minimum period,
                            period (ns)   capture (ns)  and hold (ns)        slow and fast (ns)
=============  ===========  ============  ============  ===================  =====================
``clk_core``   140 MHz      7.142         40.0          0.2, 0.05            6.788, 2.908 (2.0.1)
                                                                             6.723, 2.908 (2.0)
``clk_cfg``    50 MHz       20.0          40.0          0.6, 0.05            5.571, 2.614 (2.0.1)
                                                                             3.695, 1.870 (2.0)
=============  ===========  ============  ============  ===================  =====================

The minimum periods are the ``minimum_period`` arcs of each release's
committed models.

In the functional mode the two clocks are asynchronous. Every path between
them ends in a synchronizer or in a register loaded under a synchronized
handshake, and the block's SDC bounds these paths to one ``clk_core``
period without a hold check. The models have no arc from one clock to the
other, so declare the clocks asynchronous in your functional SDC. In the
shift and capture modes they must be in phase, as described under test mode
and scan, and their paths are timed as synchronous ones, hold included. In
these modes the block uses a setup uncertainty of 0.2 ns on both clocks.

``clk_core`` enters at the north centre, runs down the spine and branches
into the four lane channels. Each SRAM's clock pin hangs on an early point
of its lane's tree, about 1 ns ahead of the lane's registers at the slow
corner, because the SRAM's input hold time reaches 1 ns there. The
insertion delays below were measured by the script of ``make clock-report``
on each release's routed database, with the SPEF of its views.

=======  =============  ======  =========  ==================================  ========
release  clock          corner  registers  insertion delay, mean (range) (ns)  skew (ns)
=======  =============  ======  =========  ==================================  ========
2.0.1    ``clk_core``   slow    15,655     2.639 (2.427 to 2.827)              0.400
2.0.1    ``clk_core``   fast    15,655     1.140 (1.040 to 1.206)              0.166
2.0.1    ``clk_cfg``    slow    174        2.749 (2.682 to 3.067)              0.385
2.0.1    ``clk_cfg``    fast    174        1.157 (1.130 to 1.298)              0.168
2.0      ``clk_core``   slow    15,500     2.608 (2.391 to 2.747)              0.357
2.0      ``clk_core``   fast    15,500     1.128 (1.026 to 1.192)              0.166
2.0      ``clk_cfg``    slow    112        2.653 (2.610 to 2.667)              0.057
2.0      ``clk_cfg``    fast    112        1.118 (1.103 to 1.123)              0.019
=======  =============  ======  =========  ==================================  ========

The ECO of release 2.0.1 keeps release 2.0's clock tree and hangs its new
registers on it through clock gates and buffers of its own. The ``clk_cfg``
skew grows most, from 0.057 to 0.385 ns at the slow corner.

In both releases the SRAM clock pins see the clock at 1.444 to 1.744 ns at
the slow corner, 0.965 to 1.122 ns ahead of their lanes' registers, and at
0.625 to 0.773 ns at the fast corner, 0.41 to 0.48 ns ahead. The 156
``clk_core`` registers at the ports lie within 0.159 ns of the mean arrival
at the slow corner in release 2.0.1 (0.171 ns in release 2.0), and within
0.083 ns (0.088 ns) at the fast one. The ``clk_cfg`` port registers, 94 in
release 2.0.1 and 63 in release 2.0, lie within 0.161 ns (0.016 ns) at the
slow corner and 0.067 ns (0.005 ns) at the fast one. The models carry the
insertion delay on both clock pins (``min_clock_tree_path`` and
``max_clock_tree_path``), so that your clock tree can balance the macro
against its neighbours.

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

* ``clk_core`` at 140 MHz and ``clk_cfg`` at 50 MHz, from sources that need
  not be related.
* The clock of each reset's domain running when that reset is released.
  ``clk_cfg`` must also run when ``rst_core_n`` is released, since the core
  accepts no beat before the register values have crossed to it.
* ``test_mode`` and ``scan_en`` at 0 in functional use.

The block's SDC gives each reset pin zero input delay against its own clock
and bounds the path from the pin into the block to one ``clk_core`` period
(7.142 ns), without a hold check. The models carry this as a setup arc from
each reset pin to its own clock. While ``test_mode`` is 1, each synchronizer
passes its pin straight through.

Timing budgets at the ports
---------------------------

The budgets are the delays that the chip side of each interface may take,
as input and output delays of the block's SDCs. Each is counted from the
clock at the block's registers (the mean arrival of the block's tree), so
they assume that your tree balances the block's insertion delay against the
registers on the other side. The minimum is 0.0 ns on every port, and the
sign-off configuration states the same budgets for each mode
(``signoff/colonsay_had.toml``).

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
``scan_in``                                in   ``clk_core``  2.143        12.0           ``sg13g2_buf_4``
``scan_out``                               out  ``clk_core``  2.143        12.0           10 fF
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
period: 2.143 ns in the functional mode, where ``scan_en`` and ``test_mode``
are held at 0, and 12.0 ns of the 40 ns tester period in shift and capture.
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
``scan_in[i]`` to ``scan_out[i]``: 15,829 in release 2.0.1 and 15,612 in
release 2.0. The ECO of release 2.0.1 stitched its new flip-flops into the
chains and balanced them again, so the order of every chain differs from
release 2.0's. The order is in ``build/eco/scan_chains.txt`` for release
2.0.1 and in ``build/flow/scan_chains.txt`` for release 2.0. The lengths
below are those stitched in the routed layout of each release.

=====  ===================  ===================  ======================================
chain  registers in 2.0.1   registers in 2.0     clocks
=====  ===================  ===================  ======================================
0      1,979                1,951                ``clk_core``
1      1,979                1,952                ``clk_core``
2      1,979                1,951                ``clk_core``
3      1,979                1,952                ``clk_core``
4      1,978                1,951                ``clk_core``
5      1,979                1,952                ``clk_core``
6      1,978                1,951                ``clk_core``
7      1,978                1,952                ``clk_core``, then a lockup latch
                                                 (``sg13g2_dllrq_1``), then ``clk_cfg``
=====  ===================  ===================  ======================================

Chain 7 passes to ``clk_cfg`` through its lockup latch and ends in the
``clk_cfg`` domain in both releases. Its last 174 registers in release
2.0.1 (112 in release 2.0) are the register file, its side of the
crossing and its reset synchronizer, and in release 2.0.1 also ``FLOOR``
and its holding register. The 1,804 registers ahead of the latch (1,840 in
release 2.0) are on ``clk_core``. To test:

#. Hold ``rst_core_n`` and ``rst_cfg_n`` at 1, since a reset during the
   test would clear the chains.
#. Set ``test_mode`` to 1 before the first shift and keep it there to the
   end of the test. It holds every clock gate open through the gates' test
   enables and passes the reset pins straight through their synchronizers,
   so a 0 shifting through a synchronizer cannot reset the design. It is
   static, so no mode times its paths; change it only while both clocks
   are stopped.
#. Drive ``clk_core`` and ``clk_cfg`` from the tester at 25 MHz, in phase.
   The SDCs time the lockup latch of chain 7 and every path between the two
   domains as ordinary paths, which holds only while the clocks are in
   phase.
#. Set ``scan_en`` to 1 and shift 1,979 cycles (1,952 in release 2.0) to
   load or unload every chain. For a capture, set it to 0 after the last
   shift edge, give one clock edge, and set it to 1 again after that edge.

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
and ``sg13g2_buf_16`` the long nets across the die. The tree of the release
2.0 layout:

=====  =====  ===============  ==================================================
level  cells  loads each       cells by type
=====  =====  ===============  ==================================================
1      1      the root         ``sg13g2_buf_16`` beside the pin
2      1      4                ``sg13g2_buf_16``, the root
3      4      7 or 8           ``sg13g2_buf_16``
4      31     7 or 8           30 ``sg13g2_buf_8``, 1 ``sg13g2_buf_4``
5      244    8 at most        159 ``sg13g2_buf_4``, 84 ``sg13g2_buf_2``,
                               1 ``sg13g2_buf_8``
6      1,952  8 scan enables   1,802 ``sg13g2_buf_2``, 150 ``sg13g2_buf_4``
              at most
=====  =====  ===============  ==================================================

The stage marks the tree's cells and nets ``dont_touch``, so no later repair
resizes, removes or buffers them, and the routed layout holds the same
2,233 cells. It also measures the tree's shortest delay at the fast corner
and adds delay cells before the root while that is under 0.3 ns, so that
the scan enables keep their hold against the registers' clock spread. This
tree takes 1.34 ns there on placement estimates and needs none.

The ECO of release 2.0.1 keeps these 2,233 cells and hangs its 217 new
scan flip-flops on the tree through 33 buffers of its own, every one of
fanout 8 at most: 2 at level 3, 12 at level 4, 2 at level 5, 8 at level 6
and 9 in two new levels below. Its tree therefore has 2,266 cells in 8
levels and serves 15,829 scan enables, where release 2.0's serves 15,612.

The capture mode times ``scan_en`` at 25 MHz with a 12 ns budget at the
port (``make scan-enable-report``, the same script on each release's
routed database).

=======  ===========================  =====================  ===================
release  delay from the port, slow    setup slack, slow      hold slack, slow
         and fast corner (ns)         corner (ns)            and fast (ns)
=======  ===========================  =====================  ===================
2.0.1    0.93 to 2.53, 0.47 to 1.21   24.82                  0.465, 0.315
2.0      1.34 to 1.83, 0.63 to 0.85   25.14                  1.28, 0.55
=======  ===========================  =====================  ===================

In release 2.0.1 the latest arrival and the smallest hold slack are at the
ECO's new flip-flops. The capture mode also times every functional path and
every crossing between the two clocks at 25 MHz, both corners.

``make scan-shift`` checks the shift on the routed netlist in Verilator,
with both clocks in phase at 25 MHz, by shifting 0011 through all eight
chains and comparing every ``scan_out`` bit after the chain's length.
``make eco-own-checks`` runs the same check on the netlist of release 2.0.1
with its own chain order. The SRAMs are in no chain, and no test patterns
are handed over. Patterns made for release 2.0 do not fit release 2.0.1,
since its chains are longer and in another order, so generate them again
for release 2.0.1.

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
facing, in both releases. The kit's wells rules found no marker in the
whole GDS of release 2.0, inside the SRAMs' own layout too (``make wells``,
``runs/11_release_2_0.rst``), and sign-off's DRC reported none. ``make
eco-wells`` runs the same rules on the GDS of release 2.0.1. Release 1.0
stood the pair 2 um apart, and sign-off's DRC, which keeps the kit's SRAMs
as black boxes, then kept their facing array n-wells without the taps and
reported 1,032 markers of ``NW.b1`` inside them. The real layout of 1.0 had
none either, so your chip's DRC will report none at these SRAMs
(``runs/08_release_1_1.rst``).

What the views do not carry
---------------------------

* The Liberty models are abstract models of one routed layout, with
  boundary arcs only. Nothing inside the block can be timed again from them.
* They model the functional mode alone. They are written from the
  functional SDC, which holds ``scan_en`` and ``test_mode`` at 0, so those
  two pins have no arcs. To time the shift or capture mode in the chip, use
  the netlist and SPEF with ``colonsay_had_shift.sdc`` or
  ``colonsay_had_capture.sdc``.
* The models read some inputs' hold better than the block does, by up to
  0.045 ns at ``cfg_wdata[12]`` in release 2.0.1 and 0.009 ns at the pixel
  inputs, as noted under hand-off views.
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
