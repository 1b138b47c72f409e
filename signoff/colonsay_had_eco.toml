# Colonsay-HAD release 2.0.1 sign-off configuration, the threshold floor by ECO on release 2.0

include = ["signoff/colonsay_had.limits.toml", "signoff/colonsay_had.power.toml", "signoff/decks_$decks.toml"]
design = "eco/design.json"
patience = 3

[vars]
layout = "build/eco/final/colonsay_had"
# The kit's rule decks: main (every run) or extra (-D decks=extra, the main and the extra rules)
decks = "main"

[files]
synth = "build/eco/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/colonsay_had_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colonsay_had_shift.sdc"]

# Shift's clocks and budgets with scan enable free, to time its tree
[[mode]]
name = "capture"
sdc = ["constraints/colonsay_had_capture.sdc"]

# The tester's clocks in capture, as in shift
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout, after synthesis"

# Port budgets of the test modes, as the SDCs give them: 30% of the period
# for the scan ports, the functional ones as at 140 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_pix_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_score_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Test ports in the functional mode: 30% of the clk_core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.142]
output_ns = [0.0, 2.142]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.142]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks and resets, which carry no data budget, and anything left
[[timing.port]]
name = "*"
input_ns = [0.0, 2.142]
output_ns = [0.0, 2.142]
driver = "sg13g2_buf_4"
load_ff = 10

# Hand-off views of release 2.0.1, committed under release/2.0.1/, equal to the ones that make eco-views builds
[[rebuilt]]
committed = "release/2.0.1/colonsay_had.lef"
built = "build/eco/views/colonsay_had.lef"

[[rebuilt]]
committed = "release/2.0.1/colonsay_had_slow.lib"
built = "build/eco/views/colonsay_had_slow.lib"

[[rebuilt]]
committed = "release/2.0.1/colonsay_had_fast.lib"
built = "build/eco/views/colonsay_had_fast.lib"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core to clk_cfg"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[31]", "s_pix_tdata[12]", "s_pix_tdata[13]", "s_pix_tdata[14]", "s_pix_tdata[15]", "s_pix_tdata[28]", "s_pix_tdata[29]", "s_pix_tdata[30]", "s_pix_tdata[31]"]
reason = "the bit above the 31-bit FLOOR field and the pixel stream's padding bits above each 12-bit sample carry nothing"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
modes = ["func"]
reason = "core reset pin, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.first", "u_cfg_reset_sync.second"]
modes = ["func"]
reason = "register reset pin, released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.send_req", "u_config.take_ack", "u_config.shadow_valid", "u_config.core_settle", "u_config.stretch_count"]
reason = "four-phase request and acknowledge, shadow valid, the core-up flag and the stretched STATUS events, each a level into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold", "u_config.hold_floor"]
to = ["u_config.shadow_line_length", "u_config.shadow_rank", "u_config.shadow_threshold", "u_config.shadow_floor"]
reason = "the holding register is stable while the request is up, and the shadow loads under the synchronized request"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
reason = "scan outputs carry no function in func mode; chain 7 ends in the clk_cfg domain after its lockup latch"

# Registers that synthesis joins with equal ones from reset on
[[retimed]]
registers = ["g_lane*.u_lane.frame_first", "g_lane*.u_lane.frame_last"]
reason = "synthesis joins each lane's first-sample and last-sample flags with equal registers from reset on; the equivalence proof of the placed netlist against the RTL covers them"


# The ECO starts from release 2.0's routed layout, rebuilt by make, and keeps its ports, pins, outline,
# placement and clock tree
[frozen]
start = "build/flow/final/colonsay_had.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_061971_", "_062184_", "_062187_", "_062343_", "_062344_", "_062346_", "_062347_", "_062348_",
    "_062349_", "_062350_", "_062351_", "_062353_", "_062354_", "_062355_", "_062356_", "_062357_",
    "_062358_", "_062359_", "_062360_", "_062361_", "_062362_", "_062363_", "_062364_", "_062365_",
    "_062366_", "_062367_", "_062368_", "_062369_", "_062370_", "_062657_", "_062658_", "_073051_",
    "_073192_", "_085288_", "_085289_", "hold15467", "hold16275", "hold16788", "rebuffer586",
    "u_config.floor_value*", "u_config.hold_floor*", "u_config.shadow_floor*", "u_intake.active_floor*",
    "u_intake.pix_floor*", "u_frame_control.frame_floor*", "u_score.flag_floor*",
    "eco_clockgate*", "eco_clock_gate_*", "eco_clock_buffer_*",
]
reason = "removed: the cells that the changed registers and the new scan links leave driving nothing (the old read and acknowledge decoding of the register port, and the hold buffers of the scan links that moved); added to the clock trees: the 217 registers of FLOOR and its copies, the synthesized gates of FLOOR, copies of full gates at the gate's own depth, and the clock buffers behind each new gate and under new sinks"

# Outline of release 2.0's layout, which the ECO keeps
[[goal]]
figure = "die_width_um"
max = 2951.04

[[goal]]
figure = "die_height_um"
max = 1852.20

# The ECO's own figures, from its estimate: the edits add about 650 cells (the copied cones, ties, clock and scan
# enable buffers) and remove about 50, and the repair round adds up to about 900 buffers; no start cell moves
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2600

# Power on the sustained workload within 2% of release 2.0's 97.2 mW
[[goal]]
figure = "power_mw"
max = 99.2
