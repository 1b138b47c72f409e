Scan enable tree of its own stage
=================================

Until now the chain stitching hung every scan flop's ``SCE`` pin on the
``scan_en`` port's net, and the repair in detailed placement buffered that
net for fanout, slew and load, with later repairs resizing and extending
it. In a rebuild of release 1.1 (the sources of commit 4f7e9a5, in a build
folder of its own, figures equal to the release's) that tree held 3,763
buffers and inverters of nine kinds, up to 20 levels deep. The figure
of 3,695 cells in 19 levels in ``runs/06_outline_46.rst`` is that of the
1.0 layout.

The tree is now built by a stage of its own, ``flow/scan_enable_tree.tcl``
(``make scan-enable-tree``, checkpoint ``5_scan_enable``), between the
chain stitching and detailed placement. It finds the scan enables as the
``SCE`` pins on the port's net, splits them by place into groups of at most
eight (Liberty's fanout limit), puts a buffer at each group's centroid and
repeats that on the buffers up to a single root, which a buffer at the pin
drives. Each buffer is the smallest ``sg13g2_buf`` cell whose drive
resistance times its estimated load stays within 0.2 ns. A first try with
0.4 ns used ``sg13g2_buf_1`` for most leaves and took 3.7 ns at the slow
corner on placement estimates, near the 4.35 ns that the flow's 140 MHz
timing of ``scan_en`` leaves. The stage marks the tree's cells and nets
``dont_touch``, and the routed layout still holds exactly its 2,903 cells.
A delay at the root, added while the tree's shortest delay at the fast
corner is under 0.3 ns, was tried once with the bar set to 1.6 ns (two
``sg13g2_dlygate4sd3_1`` cells went in) and is not needed by this tree.

Flow constraints of the test controls
-------------------------------------

The first layout with the tree missed setup at the clock tree stage by
0.93 ns at all 112 scan enables of ``clk_cfg``'s registers (105 ns of
TNS). The flow times ``scan_en`` and ``test_mode`` in the functional SDC with its
crossing bound, ``set_max_delay 7.142 -ignore_clock_latency`` from
``clk_core`` to ``clk_cfg``. The ports' budget counts from ``clk_core``'s
mean clock arrival (3.19 ns there), while the bound leaves out
``clk_cfg``'s, so the tree had 1.44 ns to reach those registers from a pin
about 2 mm away. The repair had met it in 1.1 with a string of ten
``sg13g2_inv_8`` cells, and spent its whole clock tree run on the same kind
of end: after 11,490 resizings it ended 0.08 ns short of its aim at the
``RESET_B`` pins of the register file, which ``test_mode`` reaches through
the reset bypass. With only ``scan_en`` bounded anew, the next layout
missed those pins by 0.23 ns at the clock tree stage. The functional
SDC's flow branch now bounds both test controls' paths into ``clk_cfg``'s
registers as synchronous ones, with both clocks' insertion delay, as the
tester clocks the two in phase. Sign-off never runs that branch, since it
holds both ports at 0 in the functional mode and times the scan modes
without the crossing bound.

The functional setup slack at sign-off came out at 0.216 ns, 0.501 ns and
0.339 ns in three rebuilds with small changes between them (six tree
buffers moved out of the overlapping halos of the middle SRAMs, then the
scan input buffers below). The clock tree repair now meets its aim after
2,941 to 5,348 resizings and stops, where in 1.1 it went on to 11,490
against the unreachable ends, and small changes move which paths it leaves
near its aim. The 0.795 ns of 1.1 came largely from that longer repair: the
worst functional path of the first of the three, the product of lane 2, ran
through cells of twice the drive in 1.1 and had 0.850 ns of slack there.

Scan inputs
-----------

The second rebuild failed sign-off's ``electrical`` check, since
``scan_in[6]`` met the scan input of ``u_tree.cycle_sum[25]`` with no
buffer between. The port buffering before placement skips the scan inputs,
which have no load until the chains are stitched, and in 1.1 each had a
buffer or delay cell only because hold repair had put one there. The
stitching now puts an ``sg13g2_buf_2`` at each ``scan_in`` pin, as it did
at each ``scan_out`` pin.

Before and after
----------------

Before is the rebuild of release 1.1, after is the layout of this branch.
The tree figures come from ``make scan-enable-report`` on the extracted
wires, the slacks of all modes from sign-off's timing checks, and the
placed cells from the final database (every cell but fill and the SRAMs).

==========================================  ===================  ===================
figure                                      1.1                  scan enable tree
==========================================  ===================  ===================
scan enable cells                           3,763                2,903
levels from the port to a scan enable       20                   6
largest fanout                              8                    8
cells built by the tree stage, routed       none                 2,903
tree delay, slow corner                     0.540 to 2.682 ns    1.299 to 1.996 ns
tree delay, fast corner                     0.268 to 1.165 ns    0.596 to 0.969 ns
capture setup slack from ``scan_en``, slow  24.502 ns            25.086 ns
capture hold slack from ``scan_en``, slow   0.503 ns             1.218 ns
capture hold slack from ``scan_en``, fast   0.188 ns             0.470 ns
setup slack, func, slow                     0.795 ns             0.339 ns
setup slack, shift and capture, slow        18.462 ns            18.460 ns
hold slack, every mode, fast                0.077 ns             0.094 ns
clk_core insertion and skew, slow           2.68 ns, 0.453 ns    2.83 ns, 0.412 ns
placed cells                                90,379               89,293
cell area after routing                     1,983,943 um2        1,977,291 um2
==========================================  ===================  ===================

The report of 1.1 took the first path group's worst path only, which was
``clk_cfg``'s 112 registers, so it gave 0.857 ns as the tree's delay and
26.316 ns of setup slack. It now takes the latest, earliest and worst paths
over every scan enable, and lists the cells of each level and how many of
them the tree stage built::

    scan enable: level 6, 2538 cells (2389 sg13g2_buf_2, 147 sg13g2_buf_4, 2 sg13g2_buf_8)
    scan enable: 20300 scan enables behind 2903 cells in 6 levels at most, 2903 of them from the tree stage, fanout 8 at most
    scan enable: slow corner, latest arrival 1.996 ns after the port at g_lane[1].u_lane.ram_write_data[39]$_DFF_P_/SCE, earliest 1.299 ns after the port at u_tree.tree_sum[11]$_DFFE_PP_/SCE
    scan enable: slow corner, setup slack 25.086 ns at u_frame_control.lane_load_copy[6]$_DFF_PP0_/SCE, hold slack 1.218 ns at g_lane[5].u_lane.product[18]$_DFF_P_/SCE

Commands
--------

Each on CPUs 10 to 13, four threads::

    make gds views CPUS=10-13 THREADS=4
    make scan-enable-report check-floorplan check-floorplan-fault flow-check flow-timing CPUS=10-13 THREADS=4
    make scan-shift scan-shift-fault equivalence early CPUS=10-13 THREADS=4
    taskset -c 10-13 signoff run signoff/colonsay_had.toml -j 4 \
        --only slack,electrical,clocks,sdc,constrained,exceptions,size --out build/signoff-timing

Sign-off's seven checks passed (``SIGNOFF PARTIAL``, the others not run),
``electrical`` with 28 of 28 items and ``slack`` with 51 of 51. The
floorplan check passed with ``scan_en reaches 20300 scan enables through a
buffer tree of fanout 8 at most``, and its fault case now also hangs one
leaf's scan enables on another and is caught at fanout 16. The flow
checks, the scan shift of all eight chains and its two faults, the
equivalence proof of the placed netlist and the early sign-off passed. The
floorplan check had counted one load too few on every net inside the tree,
so it read 7 for the tree's fanout of 8, and now counts the loads and the
output ports on each net.

The 1.1 column was rebuilt with ``make gds views`` and ``make
scan-enable-report`` at ``FLOW_DIR=build/base/flow``, and timed by the same
sign-off checks with ``-D layout=build/base/flow/final/colonsay_had``. Its ``exceptions`` check read
the functional SDC while it was being edited and does not count; its
slacks equal those of the release.

Not run
-------

The whole sign-off was not run. Its ``rebuilt`` and ``record`` checks will
fail until the release views in ``release/`` and ``runs/signoff.csv`` are
renewed for this layout, and DRC, LVS, routing, antennas, the grid, IR drop,
power, the gate-level bench and the four-state and model checks were not
run on it.
