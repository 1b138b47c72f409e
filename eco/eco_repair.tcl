# Timing repair of the floor ECO, moving and resizing no start cell

set stage_corners {slow fast}
source flow/load.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/1_edit.odb
set block [ord::get_db_block]

# Name the flow's mode and add the capture mode beside it, as release 2.0's routed repair does
set_mode flow
set ::clock_tree_built 1
read_constraints
set ::scan_capture 1
read_sdc -mode capture constraints/colonsay_had_capture.sdc
set fast_lib_names [lmap lib [get_libs *] { set name [get_name $lib]; if {![string match *_fast_* $name]} continue; set name }]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Read the start cells that the edit stage kept
set start_cells {}
set in [open $eco_dir/start_cells.txt]
while {[gets $in line] >= 0} { dict set start_cells [lindex $line 0] [lrange $line 1 end] }
close $in
puts "eco repair: [dict size $start_cells] start cells"

# Time the design on extracted wires
proc report_extracted {when} {
    global rcx_rules eco_dir
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $eco_dir/repair.spef
    read_spef $eco_dir/repair.spef
    read_spef -name routed $eco_dir/repair.spef
    if {"capture_fast" ni [lmap scene [sta::scenes] { $scene name }]} {
        define_scene capture_fast -mode capture -liberty $::fast_lib_names -spef routed
    }
    puts "eco repair: $when"
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
    report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew}
    puts "capture mode, fast corner:"
    report_checks -path_delay min -scenes capture_fast -format end -group_path_count 5
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    check_antennas
}
report_extracted "as edited"

# Freeze the start cells and repair around them
proc lock_start_cells {status} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        if {$status eq "LOCKED"} {
            dict set ::start_status $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
lock_start_cells LOCKED
global_route -start_incremental
repair_design -cap_margin 15
widen_sram_hold
# Aim 0.4 ns past zero: sign-off's slow corner takes the extracted capacitance 12% higher, which cost the flag's cone 0.31 ns
set_opt_config -area_per_period 20 -effort high
repair_timing -setup -setup_margin 0.4 -remap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
lock_start_cells back
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin 30
global_connect
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Check that the repair moved and resized no start cell
set changed 0
dict for {name info} $start_cells {
    set inst [$block findInst $name]
    set now [expr {$inst eq "NULL" ? "nothing" : [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]}]
    if {$now ne $info} {
        puts "eco repair: start cell $name changed from $info to $now"
        incr changed
    }
}
if {$changed > 0} { error "eco repair: $changed start cells changed" }
puts "eco repair: every start cell as it was"

# Route what changed, then fill
detailed_route -output_drc $eco_dir/repair_drc.rpt -verbose 1
save_stage 2_route
filler_placement $fill_cells
global_connect
check_placement
save_stage 3_fill

# Write the final database, DEF and netlist without fill
file mkdir $eco_dir/final
write_db $eco_dir/final/colonsay_had.odb
write_def $eco_dir/final/colonsay_had.def
write_verilog -remove_cells $fill_cells $eco_dir/final/colonsay_had.v
puts "eco repair: wrote $eco_dir/final/colonsay_had.odb, .def and .v"

report_extracted "after repair"
report_design_area
