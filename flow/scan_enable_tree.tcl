# Scan enable tree

set stage_corners {slow fast}
source flow/load.tcl
open_stage 5_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the scan enables on the port's net
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set enables {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SCE" || ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        error "scan enable tree: [$inst getName]/[[$iterm getMTerm] getName] on scan_en is no scan enable"
    }
    lappend enables $iterm
}
set flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} { incr flops }
}
if {![llength $enables] || [llength $enables] != $flops} {
    error "scan enable tree: [llength $enables] scan enables on scan_en for $flops scan flops"
}
puts "scan enable tree: [llength $enables] scan enables on scan_en"

# Give a pin's place in microns, with the pin as the last item
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm
}

# Split placed pins into the given number of groups, cutting the longer side of each set in turn
# Each cut keeps both sides within their share of the groups, so no group grows past the fanout.
proc split_by_place {items count} {
    if {$count == 1} { return [list $items] }
    set first [expr {$count / 2}]
    set cut [expr {[llength $items] * $first / $count}]
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    concat [split_by_place [lrange $sorted 0 $cut-1] $first] [split_by_place [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Collect the SRAM halos, which no cell may enter
lassign $macro_halo halo_x halo_y
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
        [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Tell whether a point lies in the core and outside every SRAM halo
proc placeable {x y} {
    global keep_outs core_box
    lassign $core_box llx lly urx ury
    if {$x < $llx || $x > $urx || $y < $lly || $y > $ury} { return 0 }
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 0 }
    }
    return 1
}

# Place a cell centred on a point, moved inside the core and out of any SRAM halo
# The halos of the middle SRAMs overlap, so a point is moved to the nearest side of its halo that leads into no other.
proc place_at {inst x y} {
    global keep_outs core_box dbu
    lassign $core_box llx lly urx ury
    set x [expr {min(max($x, $llx + 5.0), $urx - 5.0)}]
    set y [expr {min(max($y, $lly + 5.0), $ury - 5.0)}]
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] [expr {$left - 2.0}] $y] [list [expr {$right - $x}] [expr {$right + 2.0}] $y] \
            [list [expr {$y - $bottom}] $x [expr {$bottom - 2.0}]] [list [expr {$top - $y}] $x [expr {$top + 2.0}]]]
        set moves [lmap move $moves { if {![placeable {*}[lrange $move 1 2]]} continue; set move }]
        if {[llength $moves]} { lassign [lindex [lsort -real -index 0 $moves] 0] distance x y }
        break
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Make a buffer driving a new net named after it, and move the given pins onto that net
# Net and cell names differ, since Verilog netlists keep wires and instances in one name space.
proc add_buffer {master name pins} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

# Choose the smallest buffer whose drive resistance times the load stays within the allowance
set buffer_masters [lmap name $scan_enable_buffers {
    set pin [get_lib_pins -of_objects [lindex [get_lib_cells *slow*/$name] 0] -filter "direction == output"]
    list $name [get_property $pin drive_resistance]
}]
proc size_buffer {inst} {
    global buffer_masters scan_enable_rc
    set load [get_property [get_nets [[[$inst findITerm X] getNet] getName]] capacitance]
    set choice [lindex $buffer_masters end 0]
    foreach entry $buffer_masters {
        lassign $entry name resistance
        if {$resistance * $load <= $scan_enable_rc} {
            set choice $name
            break
        }
    }
    if {[[$inst getMaster] getName] ne $choice} { $inst swapMaster [[ord::get_db] findMaster $choice] }
    return $load
}

# Build the tree from the scan enables up, a level at a time, each buffer at its loads' centroid
set provisional [$db findMaster [lindex $scan_enable_buffers 0]]
set loads [lmap iterm $enables { pin_place $iterm }]
set level 0
set levels {}
while {1} {
    incr level
    set groups [expr {([llength $loads] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    set buffers {}
    set index 0
    set fanout 0
    foreach group [split_by_place $loads $groups] {
        set fanout [expr {max($fanout, [llength $group])}]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set inst [add_buffer $provisional "scan_enable_${level}_$index" [lmap item $group { lindex $item 2 }]]
        place_at $inst $x $y
        lappend buffers $inst
        incr index
    }

    # Size the level on its estimated wires
    estimate_parasitics -placement
    set largest 0.0
    foreach inst $buffers { set largest [expr {max($largest, [size_buffer $inst])}] }
    dict set levels $level $buffers
    puts [format "scan enable tree: level %d above the scan enables, %d buffers for %d loads, fanout %d at most, load %.3f pF at most" \
        $level [llength $buffers] [llength $loads] $fanout $largest]
    set loads [lmap inst $buffers { pin_place [$inst findITerm A] }]
    if {[llength $buffers] == 1} break
}
set root [lindex [dict get $levels $level] 0]

# Drive the root from a buffer at the port
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_buffer [add_buffer $provisional scan_enable_port [list [$root findITerm A]]]
[$port_buffer findITerm A] connect $port_net
place_at $port_buffer [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
estimate_parasitics -placement
puts [format "scan enable tree: port buffer drives %.3f pF" [size_buffer $port_buffer]]

# Give the earliest delay from the port to a scan enable at the fast corner
proc least_delay {} {
    estimate_parasitics -placement
    set start [get_property [get_ports scan_en] arrival_min]
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -corner fast -group_path_count 1]
    if {![llength $paths]} { error "scan enable tree: no timed path from scan_en at the fast corner" }
    tcl::mathfunc::min {*}[lmap path $paths { expr {[get_property $path arrival] - $start} }]
}

# Delay the whole tree at its root until it outlasts the registers' clock spread at the fast corner
# The clocks are still ideal here. Their spread after the tree would eat the hold of the scan enables nearest to the port,
# and delay cells on the single net into the root pay for that once rather than at every scan enable.
set delays 0
set delay [least_delay]
while {$delay < $scan_enable_hold_delay} {
    set feed [[$root findITerm A] getNet]
    set cell [add_buffer [$db findMaster $scan_enable_delay_cell] "scan_enable_delay_$delays" [list [$root findITerm A]]]
    [$cell findITerm A] connect $feed
    lassign [pin_place [$root findITerm A]] x y
    place_at $cell $x $y
    incr delays
    set delay [least_delay]
    if {$delays > 8} { error "scan enable tree: still [format %.3f $delay] ns at the fast corner after $delays delay cells" }
}
puts [format "scan enable tree: %d delay cells before the root, least delay %.3f ns at the fast corner (at least %.3f ns)" \
    $delays $delay $scan_enable_hold_delay]

# Keep later repairs off the tree, the port's net included
set tree_nets [list $port_net]
foreach inst [$block getInsts] {
    if {![string match scan_enable_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend tree_nets [[$inst findITerm X] getNet]
}
foreach net $tree_nets { $net setDoNotTouch 1 }
puts "scan enable tree: [expr {[llength $tree_nets] - 1}] cells and [llength $tree_nets] nets kept from repair"

# Report cells per level from the port, fanout and transitions at the slow corner
set order [list [list $port_buffer]]
for {set step 0} {$step < $delays} {incr step} { lappend order [list [$block findInst "scan_enable_delay_$step"]] }
for {set step $level} {$step >= 1} {incr step -1} { lappend order [dict get $levels $step] }
set depth 0
set worst_fanout 0
set worst_slew 0.0
foreach cells $order {
    incr depth
    set masters {}
    foreach inst $cells {
        dict incr masters [[$inst getMaster] getName]
        set net [[$inst findITerm X] getNet]
        set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]] - 1)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
        }
    }
    puts "scan enable tree: level $depth from the port, [llength $cells] cells ([join [lmap {name count} $masters { list $count $name }] {, }])"
}
set cells [tcl::mathop::+ {*}[lmap cells $order { llength $cells }]]
puts [format "scan enable tree: %d cells in %d levels, fanout %d at most, transition %.3f ns at most" $cells $depth $worst_fanout $worst_slew]

# Join the new cells to the supplies
global_connect

save_stage 5_scan_enable
