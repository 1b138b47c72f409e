# Detailed routing

set stage_corners {slow fast}
source flow/load.tcl
open_stage 8_global_route
set ::clock_tree_built 1
read_constraints

# Route on the global routes' guides
set_routing_layers -signal $signal_layers -clock $signal_layers
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Fill the empty sites with plain fill cells, since decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement

# Report
estimate_parasitics -placement
report_design_area
check_antennas

save_stage 9_route
