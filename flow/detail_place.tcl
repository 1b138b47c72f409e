# Detailed placement

source flow/load.tcl
open_stage 5_scan_enable

# Buffer every net over its fanout, slew or load limit; the scan enable tree is kept from repair
estimate_parasitics -placement
repair_design

# Add the spare groups after the scan stitch and its enable tree, and legalize them with the rest
source flow/spare_cells.tcl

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
