# Colonsay-HAD sign-off configuration

include = "signoff/colonsay_had.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/colonsay_had.def"
gds = "build/flow/final/colonsay_had.gds"

[[mode]]
name = "func"
sdc = ["constraints/colonsay_had_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colonsay_had_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout, after synthesis"

# Scan, clock and reset ports, and every port in shift mode, which the
# specification gives no budget: 30% of the clk_core period
[[timing.port]]
name = "*"
input_ns = [0.0, 2.143]
output_ns = [0.0, 2.143]
driver = "sg13g2_buf_4"
load_ff = 10
