# Routed repair

set stage_corners {slow fast}
source flow/load.tcl
source flow/electrical.tcl
source flow/clock_trace.tcl
read_db $build/9_route.odb
# Name the flow's mode, so that the capture mode can stand beside it
set_mode flow
set ::clock_tree_built 1
read_constraints
# The capture mode's constraints, timed at the fast corner once the wires are extracted. The tester drives both
# clocks in phase at 25 MHz there, so paths between clk_cfg and clk_core registers are timed as synchronous ones,
# which the functional mode bounds as crossings and leaves without a hold check.
set ::scan_capture 1
read_sdc -mode capture constraints/colonsay_had_capture.sdc
set fast_lib_names [lmap lib [get_libs *] { set name [get_name $lib]; if {![string match *_fast_* $name]} continue; set name }]
set_routing_layers -signal $signal_layers -clock $signal_layers
file mkdir $build/reports

# Time the routed design on extracted wires
proc report_routed {when} {
    global rcx_rules build
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/reports/eco.spef
    read_spef $build/reports/eco.spef
    read_spef -name routed $build/reports/eco.spef
    if {"capture_fast" ni [lmap scene [sta::scenes] { $scene name }]} {
        define_scene capture_fast -mode capture -liberty $::fast_lib_names -spef routed
    }
    puts "eco: $when"
    report_worst_slack -max
    report_worst_slack -min
    puts "capture mode, fast corner:"
    report_checks -path_delay min -scenes capture_fast -format end -group_path_count 1
    report_tns
    report_electrical
    check_antennas
}
report_routed "as routed"

# Repair the last hold, setup and limit misses on the routes
remove_fillers
global_route -start_incremental
match_clock_latency extracted
# Leave 15% of each capacitance limit: sign-off's extraction read 313 fF on a beat bus net that this one put at 280 fF
repair_design -cap_margin 15
widen_sram_hold
repair_timing -setup -setup_margin $eco_setup_margin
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
