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

Hand-off views
--------------

``make gds views`` builds every view from the checkout, running synthesis
and the layout flow first where they are out of date. The GDS and the final
database go to ``build/flow/final`` and the views to ``build/flow/views``.
Setting ``FLOW_DIR`` moves both.

=====================================  ======================================================
file                                   contents
=====================================  ======================================================
``final/colonsay_had.gds``             layout, top cell ``colonsay_had``, merged with the
                                       kit's standard cell and SRAM layouts
``final/colonsay_had.def``             routed design with fill, from which the GDS is written
``views/colonsay_had.lef``             abstract with outline, pins, obstructions and pin
                                       antenna data
``views/colonsay_had_slow.lib``        timing model at 1.08 V, 125 C
``views/colonsay_had_fast.lib``        timing model at 1.32 V, -40 C
``views/colonsay_had_slow.spef``       extracted parasitics of the routed wires
``views/colonsay_had_fast.spef``       the same extraction, written in the fast corner's run
``views/colonsay_had.v``               routed gate-level netlist, without supply ports or
                                       fill
``views/colonsay_had_func.sdc``        functional mode constraints
``views/colonsay_had_shift.sdc``       scan shift constraints
``views/colonsay_had_func_model.sdc``  the functional SDC without its ``set_driving_cell``
                                       lines, from which the models are written
=====================================  ======================================================

Each corner is written in a separate run of the place and route tool from
the final database. The run extracts the wires, writes the SPEF, reads it
back and writes the Liberty model, and the slow corner's run also writes
the LEF. The models are timed without driving cells, so every input arc is
characterized over its input transition and your own driver sets the slew.

Both SDCs source the SDC procedures of the sign-off installation
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which places each port
budget at the mean clock arrival of the block's registers. Read them where
that file is installed, and set ``clock_tree_built`` to 1 first when you
time the routed netlist, so that the clocks are propagated.

Take all views from one build. They describe one routed layout, and a new
run of the flow changes them.

Outline and pins
----------------

The macro is 3,179.52 x 1,999.62 um (6.36 mm2), class ``BLOCK``, with its
origin at the lower left corner. The core sits 10.08 um inside the west and
east edges and 11.34 um inside the north and south edges. Signal pins are
0.20 x 0.72 um rectangles on the boundary, on Metal3 on the west and east
edges and on Metal4 on the north and south edges. The positions below are
the pins' lower left corners.

=====  ======  =========================================================  ========================
side   layer   pins                                                       position (um)
=====  ======  =========================================================  ========================
north  Metal4  ``clk_core``                                               x 1,589.66
north  Metal4  ``clk_cfg``                                                x 1,596.86
north  Metal4  ``rst_core_n``, ``rst_cfg_n``                              x 1,565.18, 1,574.78
north  Metal4  ``cfg_req``, ``cfg_we``, ``cfg_addr[3:0]``,                x 1,567.10 to 1,645.82
               ``cfg_wdata[10:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
north  Metal4  ``cfg_wdata[31:19]``, not read                             x 801.02 to 812.54
north  Metal4  ``cfg_wdata[18:11]``, not read                             x 2,371.58 to 2,378.30
west   Metal3  ``s_pix_tdata[27:16]``, ``s_pix_tdata[11:0]``,             y 477.44 to 1,624.04
               ``s_pix_tvalid``, ``s_pix_tlast``, ``s_pix_tuser``,
               ``s_pix_tready``
west   Metal3  ``s_pix_tdata[31:28]``, ``s_pix_tdata[15:12]``, not read   y 142.28 to 148.16
east   Metal3  ``m_score_tdata[31:0]``, ``m_score_tvalid``,               y 1,368.68 to 1,459.40
               ``m_score_tlast``, ``m_score_tuser``, ``m_score_tready``
south  Metal4  ``test_mode``                                              x 1,575.74
south  Metal4  ``scan_out[7:0]``                                          x 1,583.42 to 1,593.98
south  Metal4  ``scan_en``, ``scan_in[2:0]``                              x 801.02 to 803.90
south  Metal4  ``scan_in[7:3]``                                           x 2,371.58 to 2,375.42
=====  ======  =========================================================  ========================

The 29 inputs marked as not read are the bits that the interface document
declares ignored. They have no timing arcs in the models, and you can
either drive them from the bus or tie them.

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
block's grid, and every strap is part of the pin.

=====  =======  =====  ==============  =================  ==================
net    straps   width  pitch per net   centre x (um)      y (um)
=====  =======  =====  ==============  =================  ==================
VSS    40       5 um   80 um           30.08 + 80k        11.12 to 1,988.50
VDD    39       5 um   80 um           70.08 + 80k        11.12 to 1,988.50
=====  =======  =====  ==============  =================  ==================

Below the straps, horizontal Metal5 straps (2.0 um wide, 30.24 um pitch)
run over the cells and the SRAMs and join every SRAM's Metal4 supply
stripes, and Metal1 rails run along every row.

Connect the straps from your TopMetal2 grid. The block's static IR drop is
judged against a limit of 3% with the block fed where horizontal TopMetal2
straps at a 100 um pitch cross every TopMetal1 strap, at y = 50, 150 and so on to
1,950 um. That result holds only if your grid feeds the block at least this
densely. With sparser or differently placed straps, the IR drop must be
judged again with your own feed points.

Clocks
------

=============  ===========  ============  ============  ===================  =====================
clock          frequency    functional    shift         uncertainty, setup   model minimum period,
                            period (ns)   period (ns)   and hold (ns)        slow and fast (ns)
=============  ===========  ============  ============  ===================  =====================
``clk_core``   140 MHz      7.142         40.0          0.2, 0.05            6.199, 2.690
``clk_cfg``    50 MHz       20.0          40.0          0.6, 0.05            3.540, 1.813
=============  ===========  ============  ============  ===================  =====================

In the functional mode the two clocks are asynchronous. Every path between
them ends in a synchronizer or in a register loaded under a synchronized
handshake, and the block's SDC bounds these paths to one ``clk_core``
period without a hold check. The models have no arc from one clock to the
other, so declare the clocks asynchronous in your functional SDC. In the
shift mode they must be in phase, as described under test mode and scan. In
shift, the block uses a setup uncertainty of 0.2 ns on both clocks.

``clk_core`` enters at the north centre, runs down the spine and branches
into the four lane channels. Each SRAM's clock pin hangs on an early point
of its lane's tree, about 1 ns ahead of the lane's registers, because the
SRAM's input hold time reaches 1 ns at the slow corner. The insertion
delays below were measured by ``make clock-report`` on the routed layout of
``make gds``, with the SPEF of ``make views``.

=============  ======  =========  ==================================  ========
clock          corner  registers  insertion delay, mean (range) (ns)  skew (ns)
=============  ======  =========  ==================================  ========
``clk_core``   slow    20,188     2.579 (2.270 to 2.696)              0.426
``clk_core``   fast    20,188     1.129 (0.998 to 1.197)              0.199
``clk_cfg``    slow    112        2.590 (2.586 to 2.596)              0.010
``clk_cfg``    fast    112        1.093 (1.091 to 1.094)              0.003
=============  ======  =========  ==================================  ========

The SRAM clock pins see the clock at 1.413 to 1.582 ns at the slow corner,
0.970 to 1.178 ns ahead of their lanes' registers, and at 0.632 to 0.695 ns
at the fast corner, 0.418 to 0.506 ns ahead. The 156 ``clk_core`` registers
at the ports lie within 0.138 ns of the mean arrival at the slow corner
(0.071 ns at the fast one), and the 63 ``clk_cfg`` port registers within
0.006 ns. The models carry the insertion delay on both clock pins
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
as input and output delays of the block's SDC. Each is counted from the
clock at the block's registers (the mean arrival of the block's tree), so
they assume that your tree balances the block's insertion delay against the
registers on the other side. The minimum is 0.0 ns on every port.

=========================================  ===  ============  ========  ====================
ports                                      dir  clock         max (ns)  SDC driver or load
=========================================  ===  ============  ========  ====================
``s_pix_tdata``, ``s_pix_tvalid``,         in   ``clk_core``  2.9       ``sg13g2_buf_4``
``s_pix_tlast``, ``s_pix_tuser``
``s_pix_tready``                           out  ``clk_core``  2.9       10 fF
``m_score_tdata``, ``m_score_tvalid``,     out  ``clk_core``  3.2       30 fF
``m_score_tlast``, ``m_score_tuser``
``m_score_tready``                         in   ``clk_core``  3.2       ``sg13g2_buf_4``
``cfg_req``, ``cfg_we``, ``cfg_addr``,     in   ``clk_cfg``   10.0      ``sg13g2_buf_4``
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                 out  ``clk_cfg``   10.0      10 fF
``scan_en``, ``test_mode``, ``scan_in``    in   ``clk_core``  2.143     ``sg13g2_buf_4``
``scan_out``                               out  ``clk_core``  2.143     10 fF
``rst_core_n``                             in   ``clk_core``  0.0       ``sg13g2_buf_4``
``rst_cfg_n``                              in   ``clk_cfg``   0.0       ``sg13g2_buf_4``
=========================================  ===  ============  ========  ====================

The pixel stream's budget assumes that the imager interface abuts the
block, and the score stream's that the packetizer sits across a channel.
The scan ports have no budget from the tester side, so each gets 30% of the
period (2.143 ns in the functional mode, where ``scan_en`` and ``test_mode``
are held at 0). In the shift mode ``scan_in`` and ``scan_out`` get 12.0 ns
of the 40 ns period, and the functional ports keep 3.2 ns (10.0 ns on the
register port). The models allow at most 0.30 pF on every output and
0.60 pF on ``scan_out``.

Test mode and scan
------------------

In functional use, hold ``test_mode`` and ``scan_en`` at 0. Each
``scan_out`` bit is buffered from the last register of its chain, so it
toggles in functional use and carries no meaning.

Every flip-flop is a scan flip-flop in one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``. The lengths below are those stitched in
the routed layout of ``make gds``.

=============  =========  ====================================================
chain          registers  clocks
=============  =========  ====================================================
0, 2, 4, 6     2,537      ``clk_core``
1, 3, 5        2,538      ``clk_core``
7              2,538      2,426 on ``clk_core``, then a lockup latch
                          (``sg13g2_dllrq_1``), then 112 on ``clk_cfg``
=============  =========  ====================================================

Chain 7 ends in the ``clk_cfg`` domain, where its last 112 registers are the
register file, its side of the crossing and its reset synchronizer. To
shift the chains:

#. Hold ``rst_core_n`` and ``rst_cfg_n`` at 1, since a reset during the
   shift would clear the chains.
#. Set ``test_mode`` and ``scan_en`` to 1 and keep them there through the
   shift. ``test_mode`` holds every clock gate open and passes the reset pins
   straight through their synchronizers, so a 0 shifting through a
   synchronizer cannot reset the design.
#. Drive ``clk_core`` and ``clk_cfg`` from the tester at 25 MHz, in phase.
   The shift SDC times the lockup latch of chain 7 as an ordinary path
   between the two clocks, which holds only while they are in phase.
#. Shift 2,538 cycles to load or unload every chain.

``make scan-shift`` checks this on the routed netlist in Verilator, with
both clocks in phase at 25 MHz, by shifting 0011 through all eight chains
and comparing every ``scan_out`` bit after the chain's length.

Only the shift is constrained. Neither SDC covers a capture cycle
(``test_mode`` at 1 and ``scan_en`` at 0), and the SRAMs are in no chain.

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

What the views do not carry
---------------------------

* The Liberty models are abstract models of one routed layout, with
  boundary arcs only. Nothing inside the block can be timed again from them.
* They model the functional mode alone. They are written from the
  functional SDC, which holds ``scan_en`` and ``test_mode`` at 0, so those
  two pins have no arcs. To time the shift mode in the chip, use the netlist
  and SPEF with ``colonsay_had_shift.sdc``.
* The model writer leaves out path exceptions given with ``-through`` or
  ``-to`` and warns at both corners that the models may be too tight where
  such an exception applies.
* The models carry no power data, neither leakage nor internal power.
* Both SPEF files come from the kit's single nominal extraction rules file,
  so both describe the same nominal extraction and no RC corner is handed
  over. Sign-off, by contrast, scales the nominal capacitance by 1.12 and
  0.88 for its maximum and minimum RC.
* The netlist has no supply ports and no fill cells. Fill is in the DEF and
  the GDS only.
* The abstract's obstructions below TopMetal2 are no full cover, as noted
  under outline and pins.
