# The 160 MHz grade: the functional SDC at 6.25 ns, test port budgets, power goal and workload

# The functional SDC takes the clk_core period of the grade named here
[[mode]]
name = "func"
sdc = ["constraints/colonsay_had_func.sdc"]
vars = { HAD_GRADE = "160" }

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

# Power on the sustained workload at the typical corner: release 2.0.1's
# 97.6 mW at 140 MHz scaled by frequency is 111.5 mW at 160 MHz; the grade's
# added registers and delay-aimed logic may spend up to 5% more
[[goal]]
figure = "power_mw"
max = 117

# The sustained workload runs clk_core at the grade's period
[power]
workload = "test=workload +period_ns=6.25"
