# Placed timing at the slow corner

source flow/load.tcl
source flow/electrical.tcl
read_db $build/6_placed.odb
set mode $::env(REPORT_MODE)
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
source $rc_script
estimate_parasitics -placement
set out $build/reports/placed_$mode.rpt
file mkdir $build/reports

# Summarize
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
puts [format "placed %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $mode $setup $setup_total $hold]

# List the worst paths by start and end point
set worst [open $build/reports/placed_${mode}_worst.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] {
    set line [format "%8.3f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $worst $line
}
close $worst

# Write the worst paths and their end points
report_checks -path_delay max -group_path_count 20 -format end > $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out
report_checks -path_delay min -group_path_count 5 -format end >> $out
set file [open $out a]
set violators [report_electrical $file]
close $file
puts "placed $mode: paths and $violators capacitance violators in $out"
