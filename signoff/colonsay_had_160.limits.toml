# Colonsay-HAD sign-off limits of the 160 MHz grade, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the estimate of about 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 3.0

[timing]
# crossings and asynchronous inputs, bounded to one clk_core period of the grade
max_delay_ns = 6.25

# functional clocks: clk_core at 160 MHz, clk_cfg as in the requirements
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, both clock ports at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# port budgets in nanoseconds as at 140 MHz: the neighbours' delays come from
# their own cells and wires, not from the period

# pixel stream, the imager interface abuts
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# score stream, the packetizer sits across a channel
[[timing.port]]
name = "m_score_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 30

# register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# eight 256x64 SRAMs of 93,180 um2
[[goal]]
figure = "macro_area_um2"
min = 745000

# sustained run of the testbench
[[goal]]
figure = "bench_cycles_per_pixel"
max = 160

[[goal]]
figure = "bench_latency_cycles"
max = 176

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# outline at 46% utilization: cell and SRAM area of the frozen RTL's routed
# layout, 2,724,690 um2, over a 1.6:1 core of 5.92 mm2, plus the die margin
[[goal]]
figure = "die_area_um2"
max = 6060000
