Clock tree: the SRAM clock's lead
=================================

These runs built the trees for clk_core and clk_cfg with ``make cts`` on the
placed design (``flow/cts.tcl``), with a fanout of 8 at every level and a
skew bound of 0.2 ns. The SRAM clock pins are taken off before the tree and
hung on their lane's branch after it. The figures are late arrivals at the
slow corner, on placement estimates, from the stage log.

Each lane's registers sit behind the lane's ``had_clock_gate``, so the
earliest point of a lane's branch is the gate's output. The SRAM's clock
cannot come from before the gate without changing what the lane does.

================================================  =============  =============
run                                               SRAM lead      setup, hold
================================================  =============  =============
buffer at the SRAM pin, gate where placement put  0.57-0.68 ns   +0.03, +0.04
buffer beside the gate, driving the long wire     0.62-0.70 ns   +0.32, +0.04
gate held beside the SRAM pin, buffer behind it   0.93-1.16 ns   +0.02, +0.05
gate beside the SRAM pin, pin on the gate's net   1.11-1.30 ns   -0.10, +0.06
================================================  =============  =============

In the first run the gates stood 400 to 1,000 um from their SRAMs, near the
lane logic. The weak ``sg13g2_slgcp_1`` drove the first buffer of its tree
and the long wire to the SRAM, with a slew of 0.64 to 1.07 ns, and took 0.6
to 0.8 ns from CLK to GCLK. The SRAM's buffer then added 0.4 ns to a slow
edge, so the SRAM clock came only 0.6 ns before the registers.

Moving the buffer next to the gate sharpened the gate's edge, but the tree
builder then balanced the lanes against the rest of the design and the whole
lane moved earlier, lead and all. An early move of the gate to the SRAM, with
the gate left free, was undone by the tree builder.

The gate is now moved beside its SRAM's clock pin and held FIRM while the
tree is built. The lane's tree then starts at the SRAM, and its long wire
into the lane logic lies behind the gate, where it delays the registers and
not the SRAM. The SRAM clock pin is joined to the gate's own output net.

After routing, on extracted wires (``make clock-report`` on the layout of
commit 02e6bbb), the leads are 0.97 to 1.18 ns at the slow corner and 0.42
to 0.51 ns at the fast one. The hold repair asks 0.1 ns more hold at the
SRAM clock pins than elsewhere.

clk_cfg
-------

A routed run failed sign-off's shift-mode hold on the crossings between the
two clocks, which the tester drives in phase during shift:
``u_config.send_req`` to ``u_config.u_req_sync.capture`` at -1.20 ns, and
``u_config.cfg_rdata[30]`` to ``scan_out[7]`` at -1.32 ns (slow corner). The
clk_cfg tree of 112 registers had 0.5 ns of insertion against clk_core's 2.5
ns. A chain of ``sg13g2_buf_4`` behind the clk_cfg port now brings its mean
latency to clk_core's. Placement estimates put the clock wires 0.5 ns too
slow at the slow corner, so the chain is set after the tree, again on the
global routes, and last on the extracted routed wires in the routed repair.
On the layout of commit 02e6bbb the means are 2.59 ns for clk_cfg and 2.58
ns for clk_core at the slow corner, 1.09 and 1.13 ns at the fast one, and
shift-mode hold passed with 0.037 ns to spare at the fast corner.

Final figures
-------------

``make clock-report`` on the routed layout of commit 02e6bbb, with the SPEF
of ``make views``, gave the figures below. Skew is the spread of the
registers' late arrivals, SRAM clock pins left out.

==========================================  ===================  ===================
figure                                      slow corner          fast corner
==========================================  ===================  ===================
clk_core insertion delay, 20,188 registers  2.58 ns (2.27-2.70)  1.13 ns (1.00-1.20)
clk_core skew                               0.426 ns             0.199 ns
clk_cfg insertion delay, 112 registers      2.59 ns              1.09 ns
clk_cfg skew                                0.010 ns             0.003 ns
SRAM clock lead over the lane's registers   0.97-1.18 ns         0.42-0.51 ns
clk_core port registers from their mean     0.138 ns at most     0.071 ns at most
clk_cfg port registers from their mean      0.006 ns at most     0.002 ns at most
largest clock net fanout                    8                    8
==========================================  ===================  ===================

Sign-off's own figures on the same layout were 0.455 ns of clk_core skew
and 0.143 ns of port register spread at the slow corner, the spread against
a limit of 0.5 ns.
