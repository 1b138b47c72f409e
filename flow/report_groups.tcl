# Setup endpoints by unit and register group

source flow/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_placed"}]
read_db $build/$stage.odb
if {[info exists ::env(REPORT_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef $::env(REPORT_SPEF)
} else {
    read_sdc $func_sdc
    clock_gates_early 0
    source $rc_script
    estimate_parasitics -placement
}
set near [expr {[info exists ::env(REPORT_NEAR)] ? $::env(REPORT_NEAR) : 0.3}]
set out $build/reports/groups_$stage.rpt
file mkdir $build/reports

# Name the unit and register group of an endpoint
proc endpoint_group {pin} {
    regsub {\$_[A-Z0-9_]+_} $pin "" name
    if {[regexp {^g_lane\[\d+\]\.u_lane\.u_sram\.u_macro/(A_[A-Z]+)} $name -> port]} { return [list lane "SRAM $port"] }
    if {[regexp {^g_lane\[\d+\]\.u_lane\.([A-Za-z_]+)} $name -> register]} { return [list lane $register] }
    if {[regexp {^u_([a-z_]+)\.([A-Za-z_]+)} $name -> unit register]} { return [list $unit $register] }
    if {[regexp {^clockgate} $name]} { return [list top "clock gate enables"] }
    if {[regexp {^([A-Za-z_]+)} $name -> port]} { return [list port $port] }
    return [list other $name]
}

# Collect the worst path to each endpoint below the margin
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near -sort_by_slack]
set groups [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set key [endpoint_group $end]
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create failing 0 count 0 worst $slack path $path]
    }
    dict set groups $key count [expr {[dict get $groups $key count] + 1}]
    if {$slack < 0} {
        dict set groups $key failing [expr {[dict get $groups $key failing] + 1}]
    }
}

# Summarize, worst group first
set rows [lsort -real -index 4 [lmap {key value} $groups {
    list {*}$key [dict get $value failing] [dict get $value count] [dict get $value worst]
}]]
set report [open $out w]
set total_failing 0
foreach row $rows { incr total_failing [lindex $row 2] }
set line [format "groups %s: %d endpoints below 0 ns, %d below %.2f ns, in %d groups" \
    $stage $total_failing [llength $paths] $near [llength $rows]]
puts $line
puts $report $line
puts $report [format "%-8s %-26s %8s %8s %9s" unit group failing near worst]
foreach row $rows {
    lassign $row unit group failing count worst
    set line [format "%-8s %-26s %8d %8d %9.3f" $unit $group $failing $count $worst]
    puts "groups: $line"
    puts $report $line
}

# Write the worst path of each group with its stages
foreach row $rows {
    lassign $row unit group
    set path [dict get $groups [list $unit $group] path]
    puts $report "\n== $unit $group"
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
        -fields {fanout} -digits 3 > $out.path
    set handle [open $out.path]
    puts $report [read $handle]
    close $handle
}
file delete $out.path
close $report
puts "groups: paths in $out"
