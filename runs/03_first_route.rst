First routed layouts
====================

These runs took the design from the clock tree to GDS with ``make gds
views`` (global route, detailed route with fill, the routed repair, the
final database and the KLayout merge), and then ran ``make signoff-timing``.
The whole layout flow, synthesis to GDS, takes under four minutes on eight
threads, and sign-off's timing groups take eight.

Global routing
--------------

The layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 left 9
gcell edges over their adjusted capacity, each by one track, all with free
tracks, at the west lanes' channel mouths and in the lane logic; more
congestion rounds did not clear them. With 0.6, 0.45, 0.1 and 0.1 the first
route leaves one or two such edges and the incremental route after repair
none or one, and no area of the die is above 100%. So no soft blockage was
put over the channel mouths. Detailed routing then ends with no violation in
its third or fourth round, in about ten seconds.

Timing sign-off
---------------

==========================================  ===========  ===========  ====================
run                                         setup (ns)   hold (ns)    failing items
==========================================  ===========  ===========  ====================
A: first routed database                    +0.706       -1.316       6, all shift hold
B: clk_cfg chain set on placement estimate  +0.567       -0.353       5
C: chain reset on routes, port buffers      +0.778       +0.087       none
==========================================  ===========  ===========  ====================

Run A failed only in shift mode: the crossings between clk_core and clk_cfg
and the scan output of chain 7, which ends on a clk_cfg flop, by -1.20 and
-1.32 ns at the slow corner. The clk_cfg tree came 2 ns before clk_core's.
The fix, a buffer chain behind the clk_cfg port, is in
``runs/02_clock_tree.rst``.

Run B still missed three things:

- ``u_config.take_ack`` to ``u_config.u_ack_sync.capture`` in shift, -0.353
  ns at the slow corner. The chain had been set on placement estimates,
  which left clk_cfg 0.64 ns late on the extracted wires. The chain is now
  set again on the global routes and on the extracted routed wires.
- ``scan_in[7]`` to ``g_lane[5].u_lane.sample_register[79]/SCD``, hold in
  func at the fast corner, -0.011 ns. The flow's hold margin of 0.03 ns did
  not cover sign-off's minimum-RC extraction. The margin is now 0.05 ns.
- ``port_buffers``: ``scan_in[5]`` met logic with no buffer, since a repair
  had taken its lone port buffer out. The port buffers are now dont_touch
  from global placement on.

Run C passed slack, electrical, clocks, sdc, constrained and exceptions at
every mode and corner: setup +0.778 ns, hold +0.087 ns, 87,119 endpoints
timed. The design area is 2,886,774 um2 of cells and SRAMs, 43% of the
core, and the router reports 5,592,415 um of wire and no violation.
