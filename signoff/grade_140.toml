# The requirements' 140 MHz grade: the functional SDC at 7.142 ns and the test port budgets

# The functional SDC takes the clk_core period of the grade named here
[[mode]]
name = "func"
sdc = ["constraints/colonsay_had_func.sdc"]
vars = { HAD_GRADE = "140" }

[[mode]]
name = "shift"
sdc = ["constraints/colonsay_had_shift.sdc"]

# Shift's clocks and budgets with scan enable free, to time its tree
[[mode]]
name = "capture"
sdc = ["constraints/colonsay_had_capture.sdc"]

# Test ports in the functional mode: 30% of the grade's clk_core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks and resets, which carry no data budget, and anything left
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10
