# Hand-off views at one corner

set stage_corners $::env(VIEW_CORNER)
source flow/load.tcl
set views $build/views
read_db $build/final/colonsay_had.odb
set ::clock_tree_built 1
set ::test_controls_free 0
read_sdc $views/colonsay_had_func_model.sdc
source $rc_script

# Extract the routed wires
# The kit's rules file holds one model, so each corner's SPEF comes from the same nominal extraction.
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/colonsay_had_$stage_corners.spef
read_spef $views/colonsay_had_$stage_corners.spef

# Write the timing model of this corner
write_timing_model -library_name colonsay_had_$stage_corners $views/colonsay_had_$stage_corners.lib
puts "views: wrote $views/colonsay_had_$stage_corners.lib and .spef"

# Write the abstract once, with the slow corner
if {$stage_corners eq "slow"} {
    write_abstract_lef $views/colonsay_had.lef
    puts "views: wrote $views/colonsay_had.lef"
}
