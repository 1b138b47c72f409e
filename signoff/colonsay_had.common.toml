# Colonsay-HAD sign-off settings shared by both grades of release 3.2's layout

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
# for the scan ports, the functional ports at 3.2 ns and the register port
# at 10 ns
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
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_status_reset_sync.first", "u_status_reset_sync.second"]
modes = ["func"]
reason = "register reset pin into clk_core for the STATUS event stretcher, released through its own two-stage synchronizer on clk_core"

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
registers = ["u_slot_decoder.update_first", "u_slot_decoder.update_last"]
reason = "synthesis joins the decoder's first-sample and last-sample flags of the update with equal registers from reset on; the equivalence proof of the placed netlist against the RTL covers them"

# Outline of release 3.2's layout at 46% utilization with its 50 spare groups counted, within the locked die area
[[goal]]
figure = "die_width_um"
max = 2967.36

[[goal]]
figure = "die_height_um"
max = 1867.32
