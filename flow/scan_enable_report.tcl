# Scan enable tree: depth, loads, arrival and slack in the capture mode at one corner

set stage_corners $::env(REPORT_CORNER)
source flow/load.tcl
source flow/scan_trace.tcl
read_db $build/final/colonsay_had.odb
set ::clock_tree_built 1
set ::scan_capture 1
read_sdc constraints/colonsay_had_capture.sdc
source $rc_script
read_spef $build/views/colonsay_had_$stage_corners.spef
set block [ord::get_db_block]

# Walk the buffer tree from the port and count the levels to each scan enable
set level 0
set depth 0
set enables 0
set buffers 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                incr buffers
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend next [$out getNet] } }
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr enables
                set depth [expr {max($depth, $level)}]
            } else {
                error "scan enable report: [$inst getName]/[[$iterm getMTerm] getName] ($master) is no scan enable"
            }
        }
    }
    set nets $next
    incr level
}
puts [format "scan enable: %d scan enables behind %d buffers, %d levels deep at most" $enables $buffers $depth]

# Latest and earliest arrival at the scan enables, and the slacks from the port
set late [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1]
set early [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1]
if {![llength $late] || ![llength $early]} { error "scan enable report: no timed path from scan_en" }
set late [lindex $late 0]
set early [lindex $early 0]
set budget [get_property [get_ports scan_en] arrival_max]
puts [format "scan enable: %s corner, input at the port at %.3f ns (its budget after the registers' mean clock), latest arrival %.3f ns at %s, %.3f ns after the port, setup slack %.3f ns" \
    $stage_corners $budget [get_property $late arrival] [get_full_name [get_property $late endpoint]] \
    [expr {[get_property $late arrival] - $budget}] [get_property $late slack]]
puts [format "scan enable: %s corner, earliest arrival %.3f ns at %s, hold slack %.3f ns" \
    $stage_corners [get_property $early arrival] [get_full_name [get_property $early endpoint]] [get_property $early slack]]
