# Global placement

source flow/load.tcl
open_stage 3_grid

# Buffer the ports
buffer_ports

# Spread the cells, weighting nets by timing
global_placement -timing_driven -density $place_density

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 4_global
