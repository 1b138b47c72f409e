# Routed repair

set stage_corners {slow fast}
source flow/load.tcl
source flow/clock_trace.tcl
open_stage 9_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $signal_layers
file mkdir $build/reports

# Time the routed design on extracted wires
proc report_routed {when} {
    global rcx_rules build
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/reports/eco.spef
    read_spef $build/reports/eco.spef
    puts "eco: $when"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    check_antennas
}
report_routed "as routed"

# Repair the last hold, setup and limit misses on the routes
remove_fillers
global_route -start_incremental
match_clock_latency extracted
repair_design
widen_sram_hold
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin 30
global_connect

# Route what changed, then fill again
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement

# Save before the extraction, which drops the router's patches
save_stage 10_eco

# Report
report_routed "after repair"
report_design_area
