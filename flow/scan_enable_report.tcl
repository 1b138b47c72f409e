# Scan enable tree: cells, levels, fanout, arrival and slack in the capture mode at one corner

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

# Walk the tree from the port a level at a time, counting cells, loads and the tree stage's own cells
set level 0
set depth 0
set enables 0
set cells 0
set own 0
set worst_fanout 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    set masters {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                dict incr masters $master
                incr cells
                if {[string match scan_enable_* [$inst getName]]} { incr own }
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend next [$out getNet] } }
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr enables
                set depth [expr {max($depth, $level)}]
            } else {
                error "scan enable report: [$inst getName]/[[$iterm getMTerm] getName] ($master) is no scan enable"
            }
        }
        set worst_fanout [expr {max($worst_fanout, $loads)}]
    }
    if {[dict size $masters]} {
        puts "scan enable: level [expr {$level + 1}], [tcl::mathop::+ {*}[dict values $masters]] cells ([join [lmap {name count} $masters { list $count $name }] {, }])"
    }
    set nets $next
    incr level
}
puts [format "scan enable: %d scan enables behind %d cells in %d levels at most, %d of them from the tree stage, fanout %d at most" \
    $enables $cells $depth $own $worst_fanout]

# Time every scan enable from the port, late and early
set start_late [get_property [get_ports scan_en] arrival_max]
set start_early [get_property [get_ports scan_en] arrival_min]
set late [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count $enables -endpoint_path_count 1]
set early [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count $enables -endpoint_path_count 1]
if {[llength $late] != $enables || [llength $early] != $enables} {
    error "scan enable report: [llength $late] late and [llength $early] early paths from scan_en for $enables scan enables"
}

# Pick the path with the least or greatest of a property
proc pick {paths property order} {
    set best [lindex $paths 0]
    foreach path $paths {
        if {[tcl::mathop::$order [get_property $path $property] [get_property $best $property]]} { set best $path }
    }
    return $best
}
proc endpoint {path} { get_full_name [get_property $path endpoint] }

set latest [pick $late arrival >]
set setup [pick $late slack <]
set earliest [pick $early arrival <]
set hold [pick $early slack <]
puts [format "scan enable: %s corner, port input at %.3f ns late and %.3f ns early (its budget after the registers' mean clock)" \
    $stage_corners $start_late $start_early]
puts [format "scan enable: %s corner, latest arrival %.3f ns after the port at %s, earliest %.3f ns after the port at %s" \
    $stage_corners [expr {[get_property $latest arrival] - $start_late}] [endpoint $latest] \
    [expr {[get_property $earliest arrival] - $start_early}] [endpoint $earliest]]
puts [format "scan enable: %s corner, setup slack %.3f ns at %s, hold slack %.3f ns at %s" \
    $stage_corners [get_property $setup slack] [endpoint $setup] [get_property $hold slack] [endpoint $hold]]
