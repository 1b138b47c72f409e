Area baseline: release 1.1 by unit and lane register group
==========================================================

This is the synthesis of release 1.1 broken down by unit and, inside the
lanes, by register group. It is the baseline for the area recovery, which
moves the lanes' per-band state into their SRAMs, and you run the same
command on the new RTL to compare::

    make synth-breakdown CPUS=8-9 THREADS=2

It ran from an empty build folder on commit 07770df, whose RTL, constraints
and synthesis script are those of release 1.1 (cb933d4, last changed at
1be72d5). Synthesis and the breakdown took 35 s together. ``make
synth-breakdown-fault`` then failed each of its three bad inputs as it
should. No layout was run.

Method
------

The flow's netlist is flat. Its registers keep their source names
(``g_lane[3].u_lane.mean[17]``), so each flip-flop belongs exactly to its
unit and register. The other cells are numbered, and each is placed with the
one unit whose registers, clock gates or SRAMs its output reaches through
logic (51,928 cells), else with the one unit whose registers drive it (106),
else with the top (8 buffers between a tie cell and ``scan_out``). The
design's single tie-high and tie-low cells serve every unit and are counted
between units. Inside a lane, logic goes to a group only when all it reaches
is that group's registers, and logic that reaches several groups is counted
as shared, so the groups' logic is a lower bound. A synthesis of the same
script that keeps every module, optimized across their borders, was run once
for comparison. It builds 72,896 cells, 535 more than the flow's netlist, so
it cannot give the flow's totals, but its module counts lie within about 3%
of the units below (within 0.1% for the eight lanes together).

Units
-----

===================  =====  ===========  ==========  ===========  ==========
unit                 cells  logic cells  flip-flops  clock gates  area (um2)
===================  =====  ===========  ==========  ===========  ==========
top glue                 8            0           0            0          58
u_core_reset_sync        3            3           2            0         116
u_cfg_reset_sync         2            2           2            0          98
u_config               417          406         156            3        9915
u_intake               327          327         155           10        9357
u_frame_control         78           77          56            5        3046
g_lane[0]             7368         6970        2167          177      158280
g_lane[1]             7403         7029        2167          177      158434
g_lane[2]             7433         7047        2167          177      158967
g_lane[3]             7485         7150        2167          177      158898
g_lane[4]             7464         7074        2167          177      158903
g_lane[5]             7450         7041        2167          177      158906
g_lane[6]             7493         7082        2167          177      159235
g_lane[7]             7456         7076        2167          177      158772
u_tree                1884         1876         348            5       31620
u_engine_clock_gate     13           13           0            1         152
u_update_engine       3224         3135         934           56       66677
u_rsqrt               2565         2489         185           24       31216
u_score               3833         3734         983           23       75306
u_output               437          405         143           20        9904
u_sram (8 wrappers)      8            8           0            0          73
between units            2            0           0            0          15
8 lanes              59552        56469       17336         1416     1270395
total                72353        68944       20300         1563     1507950
===================  =====  ===========  ==========  ===========  ==========

Each lane row holds the lane and its clock gate, and the eight SRAM macros
(745,444 um2) are counted apart.

Lane register groups
--------------------

================  ==========  =======  ==========  ==========  =======  ==========
group             flip-flops  cells    area (um2)  flip-flops  cells    area (um2)
                  a lane      a lane   a lane      8 lanes     8 lanes  8 lanes
================  ==========  =======  ==========  ==========  =======  ==========
assembly                 192      226       10228        1536     1808       81822
slice                    192      594       12720        1536     4755      101758
mean                     192      219       10164        1536     1755       81316
mean_next                192      279       10726        1536     2232       85804
band_sum                 272      418       15399        2176     3346      123192
sample_register          192      666       13879        1536     5329      111031
work                     320      425       17524        2560     3403      140193
other registers          615     4156       64057        4920    33245      512453
shared by groups           0      460        4103           0     3679       32825
lane                    2167     7444      158799       17336    59552     1270395
================  ==========  =======  ==========  ==========  =======  ==========

A group's cells are its flip-flops, its clock gates and the logic that feeds
only them. Every lane has the same flip-flops, but their cell counts differ
by up to 125, so the per-lane cells and area are the eight lanes' sums
divided by eight.

Totals
------

Every total equals the synthesis table of ``runs/synthesis.rst`` for the
same RTL, because the breakdown counts the same cells by the same rules.
Logic cells leave out buffers and ties, flip-flops are the
``sg13g2_dfrbp*`` cells and clock gates the ``sg13g2_slgcp_1`` cells. The
breakdown fails when any total differs.

==============================  =========  ==========================
figure                          breakdown  ``runs/synthesis.rst``
==============================  =========  ==========================
cells                               72353                       72353
cells without buffers and ties      68944                       68944
flip-flops                          20300                       20300
clock gates                          1563                        1563
cell area (um2)                   1507950                     1507950
SRAMs                                   8                           8
SRAM area (um2)                    745444                      745444
==============================  =========  ==========================

Where the cells are
-------------------

The eight lanes hold 82% of the cells, 85% of the flip-flops and 84% of the
cell area. In each lane the seven per-band groups hold 1,552 flip-flops and
2,827 cells, 38% of the lane's cells but 57% of its area, because most of
them are flip-flops. Across the lanes that is 12,416 flip-flops and 22,628
cells. The gated groups cost 1.1 to 1.5 cells a bit (assembly, mean,
mean_next, band_sum, work). The slice register loads or rotates every cycle
without a gate and costs 3.1 cells a bit, and the sample register, which
loads, rotates and holds, costs 3.5.

The rest of a lane is 4,156 cells of other registers and 460 shared cells.
The largest other registers are the SRAM write data with its multiplexer
(544 cells a lane) and ``result_q`` with the power-step sum adder (448),
which the breakdown lists with eight more. In lane 0, the multiplier's
carry-save rows, which feed both its sum and its carry register, are 928
further cells, and the rounder's shifters with their registers about 650.
The largest part of the shared cells is the rounder's last adder and
saturation, whose result the working register, ``result_q`` and
``renormalised_q`` all take (183 cells in lane 0). Outside the lanes, the
score unit, the update engine, the reciprocal square root and the reduction
tree hold 11,506 cells together.
