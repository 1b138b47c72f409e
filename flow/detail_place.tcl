# Detailed placement

source flow/load.tcl
open_stage 5_stitch

# Buffer scan enable and every other net over its fanout, slew or load limit
estimate_parasitics -placement
repair_design

# Legalize
global_connect
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 6_placed
write_verilog $build/6_placed.v
