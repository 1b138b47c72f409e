# Flow checks

source flow/load.tcl
read_db $build/6_placed.odb
set mode $::env(CHECK_MODE)
set ::test_controls_free [expr {$mode eq "flow"}]
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    puts "flow check: applying $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}
set block [ord::get_db_block]
set faults 0

# Report one finding
proc judge {ok text} {
    puts [format "  %-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} { incr ::faults }
}

# Check that every endpoint is constrained
puts "flow check ($mode): constraints"
sta::with_output_to_variable findings { check_setup -verbose }
judge [expr {[string trim $findings] eq ""}] "check_setup finds no unconstrained endpoint, missing delay, unclocked register or loop"
if {[string trim $findings] ne ""} { puts [string range $findings 0 2000] }

if {$mode eq "flow"} {

    # Check the macros
    puts "flow check: macros"
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    foreach inst $macros {
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
        set overlaps 0
        foreach other $macros {
            if {$other eq $inst} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} { incr overlaps }
        }
        judge [expr {$inside && $on_grid && !$overlaps && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
            "[$inst getName] [$inst getPlacementStatus] inside the core, on the grid, overlapping $overlaps"
    }
    judge [expr {![catch {check_placement -verbose} message]}] "placement legal $message"

    # Check the supplies
    puts "flow check: supplies"
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    judge [expr {![llength $open]}] "every supply pin on VDD or VSS ([llength $open] open [lrange $open 0 3])"
    foreach net {VDD VSS} {
        judge [expr {![catch {check_power_grid -net $net} message]}] "$net grid reaches every pin $message"
    }
}

if {$faults} {
    puts "flow check ($mode): FAIL, $faults findings"
    exit 1
}
puts "flow check ($mode): PASS"
