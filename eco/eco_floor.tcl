# Threshold floor ECO on the routed database of release 2.0

set stage_corners {slow fast}
source flow/load.tcl
source flow/scan_trace.tcl
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Keep every start cell where it stands
set start_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_cells] start cells"
remove_fillers
global_route -start_incremental

# Nets whose pins change, routed again at the end
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Sinks of a net, antenna diodes aside
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    return $count
}

proc place_of {object} {
    if {[string match "*dbBTerm*" $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    $object getLocation
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] { return [place_of $bterm] }
    return ""
}

# Nets that a net reaches through plain buffers, itself first
proc buffer_tree {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $nets
}

# Connect a pin to a net, which the flow may have marked as not to be touched
proc join_net {iterm net} {
    set locked [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $locked
    touch $net
}

proc leave_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    touch $net
    set locked [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $locked
}

# Nets that a net reaches through buffers and delay cells, itself first
proc buffer_and_delay_tree {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $nets
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Pick the net of a tree with room for one more sink nearest to a place
proc nearest_with_room {nets place {reach 0}} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[llength [$net getBTerms]] > 0 || [sinks $net] >= $::fanout_limit} continue
        set where [driver_place $net]
        if {$where eq ""} continue
        set distance [expr {abs([lindex $where 0] - [lindex $place 0]) + abs([lindex $where 1] - [lindex $place 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$reach > 0 && $best ne "" && $best_distance > $reach} { return "" }
    return $best
}

# Remove the logic that no longer drives anything, with the antenna diodes on its nets
proc dead_cells {} {
    set dead {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {^sg13g2_(fill|antennanp|sdfrbpq|dllrq|decap)} $master]} continue
        set used 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([sinks $net] > 0 || [llength [$net getBTerms]] > 0)} { set used 1 }
        }
        if {$outputs > 0 && !$used} { lappend dead $inst }
    }
    return $dead
}

set removed_cells {}
proc remove_dead {} {
    set removed 0
    while 1 {
        set dead [dead_cells]
        if {[llength $dead] == 0} break
        foreach inst $dead {
            set nets [lmap iterm [$inst getITerms] { set net [$iterm getNet]; if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue; set net }]
            if {[dict exists $::new_cells [$inst getName]]} {
                dict unset ::new_cells [$inst getName]
            } else {
                lappend ::removed_cells [$inst getName]
            }
            odb::dbInst_destroy $inst
            incr removed
            foreach net $nets {
                set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
                set cells [lmap iterm [$net getITerms] { $iterm getInst }]
                set diodes [lmap cell $cells { if {[[$cell getMaster] getName] ne "sg13g2_antennanp"} continue; set cell }]
                if {[llength $drivers] == 0 && [llength [$net getBTerms]] == 0 && [llength $diodes] == [llength $cells]} {
                    foreach diode $diodes {
                        lappend ::removed_cells [$diode getName]
                        odb::dbInst_destroy $diode
                        incr removed
                    }
                    dict unset ::touched [$net getName]
                    odb::dbNet_destroy $net
                } else {
                    touch $net
                }
            }
        }
    }
    return $removed
}

# Hang pins on a buffer tree where it has room, and the rest on new buffers of eight sinks each, level by level
set tree_buffers 0
proc hang {iterms tree master {leaves {}} {root ""}} {
    set candidates [expr {[llength $leaves] ? $leaves : $tree}]
    set room 0
    foreach net $candidates {
        if {[llength [$net getBTerms]] == 0} { incr room [expr {max(0, $::fanout_limit - [sinks $net])}] }
    }
    set homeless {}
    if {[llength $iterms] == 1 && $room == 0 && $root ne ""} {
        join_net [lindex $iterms 0] $root
        return
    }
    if {[llength $iterms] > $room} {
        set homeless $iterms
    } else {
        foreach iterm $iterms { join_net $iterm [nearest_with_room $candidates [[$iterm getInst] getLocation]] }
    }
    set inputs {}
    while {[llength $homeless] > 0} {
        set seed [[lindex $homeless 0] getInst]
        set sorted [lsort -integer -command [list apply {{seed a b} { expr {[distance $seed [$a getInst]] - [distance $seed [$b getInst]]} }} $seed] $homeless]
        set group [lrange $sorted 0 $::fanout_limit-1]
        set homeless [lrange $sorted $::fanout_limit end]
        set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
        set buffer [odb::dbInst_create $::block [$::db findMaster $master] "eco_tree_buffer_$::tree_buffers"]
        set net [odb::dbNet_create $::block "eco_tree_net_$::tree_buffers"]
        join_net [$buffer findITerm X] $net
        foreach iterm $group { join_net $iterm $net }
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        dict set ::new_cells [$buffer getName] $buffer
        lappend inputs [$buffer findITerm A]
        incr ::tree_buffers
    }
    puts "eco: [llength $iterms] pins on the tree, [llength $inputs] new buffers"
    if {[llength $iterms] == 1 && [llength $inputs] == 1} { error "eco: the tree has no room left for [[lindex $iterms 0] getName]" }
    if {[llength $inputs] > 0} { hang $inputs $tree $master {} $root }
}

# Resolve the generated references
set new_nets {}
set input_buffers 0
set new_cells {}
proc eco_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    dict set ::new_nets $name $net
}

proc eco_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "eco: cell $name exists" }
    dict set ::new_cells $name $cell
}

proc port_source {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $::block $name] }
    set net [$bterm getNet]
    if {[sinks $net] > 0} { return [port_net $name] }

    # A port that release 2.0 left unread gets an input buffer, as the flow gives every input
    set index [incr ::input_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_1] "eco_input_$index"]
    set output [odb::dbNet_create $::block "eco_input_net_$index"]
    join_net [$buffer findITerm A] $net
    join_net [$buffer findITerm X] $output
    set core [$::block getCoreArea]
    lassign [place_of $bterm] x y
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
    $buffer setPlacementStatus PLACED
    dict set ::new_cells [$buffer getName] $buffer
    return $output
}

proc resolve {ref} {
    lassign $ref kind name
    switch $kind {
        new { return [dict get $::new_nets $name] }
        old {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { error "eco: net $name is not in the database" }
            return $net
        }
        port { return [port_source $name] }
        const { return [list const $name] }
    }
    error "eco: unknown reference $ref"
}

# Connections wait until the new cells stand, so that old nets are joined where they have room
set connections {}
proc eco_connect {inst pin ref} { lappend ::connections [list data $inst $pin [pin_ref $ref]] }
proc eco_clock {inst pin ref} { lappend ::connections [list clock $inst $pin [pin_ref $ref]] }

# Name the net on an old cell's pin now, before any edit moves it
proc pin_ref {ref} {
    if {[lindex $ref 0] ne "pin"} { return $ref }
    set inst [$::block findInst [lindex $ref 1]]
    if {$inst eq "NULL"} { error "eco: no cell [lindex $ref 1]" }
    set net [[$inst findITerm [lindex $ref 2]] getNet]
    if {$net eq "NULL"} { error "eco: [lindex $ref 1]/[lindex $ref 2] is not connected" }
    list old [$net getName]
}

set idle [llength [dead_cells]]
if {$idle > 0} { error "eco: $idle cells of the start database drive nothing" }
source $eco_dir/edits.tcl
puts "eco: [dict size $new_cells] cells and [dict size $new_nets] nets to add, [llength $connections] connections"

proc find_inst {name} {
    if {[dict exists $::new_cells $name]} { return [dict get $::new_cells $name] }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}

# Connect the new nets, which have no tree to choose from
set pending {}
foreach connection $connections {
    lassign $connection kind name pin ref
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    if {[lindex $ref 0] eq "new"} {
        leave_net $iterm
        join_net $iterm [resolve $ref]
    } else {
        lappend pending $connection
    }
}

# Place each new cell at the mean of what it connects to, a few times over
proc cell_place {inst places} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [dict exists $places $cell]} { lappend found [dict get $places $cell] }
        }
    }
    return [expr {[info exists found] ? $found : {}}]
}

set places {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} { dict set places $inst [$inst getLocation] }
}
foreach connection $pending {
    lassign $connection kind name pin ref
    if {[lindex $ref 0] in {old port}} {
        set where [driver_place [resolve $ref]]
        if {$where ne ""} { dict lappend anchors [find_inst $name] $where }
    }
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set round 0} {$round < 6} {incr round} {
    set next {}
    dict for {name inst} $new_cells {
        set points [cell_place $inst $places]
        if {[dict exists $anchors $inst]} { lappend points {*}[dict get $anchors $inst] }
        if {[llength $points] == 0} { set points [list $center] }
        set x [tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]]
        set y [tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]]
        dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set places [dict merge $places $next]
}
dict for {name inst} $new_cells {
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Put a new cell that feeds an old register beside it, since its inputs from the old logic are the late ones
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            set other [$sink getInst]
            if {[$sink isInputSignal] && [dict exists $start_cells [$other getName]] && [regexp {^sg13g2_sdfrbpq_} [[$other getMaster] getName]]} {
                $inst setLocation {*}[$other getLocation]
            }
        }
    }
}

# Legalize the new cells alone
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
proc legalize {} {
    lock_start_cells LOCKED
    detailed_placement
    lock_start_cells back
}
global_connect
legalize

# Join old nets in their buffer trees where there is room, and tie constants with cells of their own
set added_ties 0
foreach connection $pending {
    lassign $connection kind name pin ref
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    set place [$inst getLocation]
    leave_net $iterm
    if {[lindex $ref 0] eq "const"} {
        # The new clock gates open in test mode, as the gates of release 2.0 do
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $pin eq "SCE"} {
            lappend test_mode_gates $iterm
            continue
        }
        set tie [odb::dbInst_create $block [$db findMaster [expr {[lindex $ref 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]] "eco_tie_$added_ties"]
        set net [odb::dbNet_create $block "eco_tie_net_$added_ties"]
        [$tie findITerm [expr {[lindex $ref 1] ? "L_HI" : "L_LO"}]] connect $net
        $iterm connect $net
        $tie setLocation {*}$place
        $tie setPlacementStatus PLACED
        dict set new_cells [$tie getName] $tie
        touch $net
        incr added_ties
        continue
    }
    set root [resolve $ref]
    if {$kind eq "clock"} {
        dict lappend clock_sinks $root $iterm
        continue
    }
    dict lappend data_sinks $root $iterm
}
puts "eco: $added_ties tie cells"


# Clock cells between a clock port and a net, gates and buffers alike
proc clock_depth {net} {
    set depth 0
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { error "eco: clock net [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        set net [[$driver findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]] getNet]
        incr depth
    }
    return $depth
}

# Depth of the nets that clock a tree's flops
proc sink_depth {root} {
    foreach net [buffer_tree $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_sdfrbpq_} [[[$iterm getInst] getMaster] getName]]} { return [clock_depth $net] }
        }
    }
    error "eco: clock tree of [$root getName] clocks no flop"
}

# Hang clock pins on nets of a port's tree at a given depth, with new buffers a level up where there is no room,
# so that the new sinks see about the latency of the old ones
set clock_buffers 0
proc hang_clock {iterms port depth {reach 0}} {
    set level [lmap net [buffer_tree [[$::block findBTerm $port] getNet]] { if {[clock_depth $net] != $depth} continue; set net }]
    set homeless {}
    foreach iterm $iterms {
        set net [nearest_with_room $level [[$iterm getInst] getLocation] $reach]
        if {$net eq ""} {
            lappend homeless $iterm
        } else {
            join_net $iterm $net
        }
    }
    if {[llength $homeless] == 0} return
    if {$depth <= 1} { error "eco: no room for [llength $homeless] clock pins on $port" }
    set inputs {}
    foreach group [place_groups $homeless] {
        set buffer [new_clock_cell sg13g2_buf_8 $group]
        lappend inputs [$buffer findITerm A]
    }
    hang_clock $inputs $port [expr {$depth - 1}]
}

# Split pins into groups of eight at most, each near its first pin
proc place_groups {iterms} {
    set groups {}
    while {[llength $iterms] > 0} {
        set seed [[lindex $iterms 0] getInst]
        set sorted [lsort -integer -command [list apply {{seed a b} { expr {[distance $seed [$a getInst]] - [distance $seed [$b getInst]]} }} $seed] $iterms]
        lappend groups [lrange $sorted 0 $::fanout_limit-1]
        set iterms [lrange $sorted $::fanout_limit end]
    }
    return $groups
}

# Add a clock gate or buffer at the middle of a group of pins and drive them
proc new_clock_cell {master group} {
    set kind [expr {$master eq "sg13g2_slgcp_1" ? "gate" : "buffer"}]
    set cell [odb::dbInst_create $::block [$::db findMaster $master] "eco_clock_${kind}_$::clock_buffers"]
    set net [odb::dbNet_create $::block "eco_clock_net_$::clock_buffers"]
    join_net [$cell findITerm [expr {$kind eq "gate" ? "GCLK" : "X"}]] $net
    foreach iterm $group { join_net $iterm $net }
    set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
    $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $cell setPlacementStatus PLACED
    dict set ::new_cells [$cell getName] $cell
    incr ::clock_buffers
    return $cell
}

# Connect the clock pins: on a gated tree at its flops' depth, or where it is full, through copies of its gate
# at the gate's own depth, each with a buffer for its flops; on a port's tree at the depth of the flops or
# gates that it clocks already

# A clock pin joins an old net only within 150 um of its driver, to keep the clock slew under 150 ps
set clock_reach [expr {150 * $dbu}]
set gate_clocks {}
dict for {root iterms} [expr {[info exists clock_sinks] ? $clock_sinks : {}}] {
    set gate ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { set gate [$iterm getInst] }
    }
    if {$gate eq ""} {
        lassign [net_source $root] source port
        if {$source ne "port"} { error "eco: clock net [$root getName] is neither a gate output nor from a port" }
        foreach iterm $iterms {
            set kind [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" ? "gates" : "flops"}]
            dict lappend port_sinks [list $port $kind] $iterm
        }
        continue
    }
    set depth [sink_depth $root]
    set leaves [lmap net [buffer_tree $root] { if {[clock_depth $net] != $depth} continue; set net }]
    set homeless {}
    foreach iterm $iterms {
        set net [nearest_with_room $leaves [[$iterm getInst] getLocation] $clock_reach]
        if {$net eq ""} { lappend homeless $iterm } else { join_net $iterm $net }
    }
    lassign [net_source [[$gate findITerm CLK] getNet]] kind port
    foreach group [place_groups $homeless] {
        set copy [new_clock_cell sg13g2_slgcp_1 $group]
        join_net [$copy findITerm GATE] [[$gate findITerm GATE] getNet]
        lappend test_mode_gates [$copy findITerm SCE]
        dict lappend gate_clocks [list $port [clock_depth [[$gate findITerm CLK] getNet]]] [$copy findITerm CLK]
    }
}
dict for {key iterms} [expr {[info exists port_sinks] ? $port_sinks : {}}] {
    lassign $key port kind
    set net [[$block findBTerm $port] getNet]
    set depths {}
    foreach tree_net [buffer_tree $net] {
        foreach iterm [$tree_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {($kind eq "gates" && $master eq "sg13g2_slgcp_1") || ($kind eq "flops" && [regexp {^sg13g2_sdfrbpq_} $master])} {
                lappend depths [clock_depth $tree_net]
                break
            }
        }
    }
    if {[llength $depths] > 0} {
        set depth [lindex [lsort -integer $depths] [expr {[llength $depths] / 2}]]
    } else {
        # A clock that has no gate yet gets its first ones two levels above its flops, the gate and its buffer
        set depth [expr {[sink_depth $net] - 2}]
    }
    dict lappend gate_clocks [list $port $depth] {*}$iterms
}
dict for {key iterms} $gate_clocks {
    lassign $key port depth
    puts "eco: [llength $iterms] clock pins on $port at depth $depth"
    hang_clock $iterms $port $depth $clock_reach
}
puts "eco: $clock_buffers clock gates and buffers added"

# Drive each new gate's flops through a clock buffer, since the gate cell alone gives their clock pins about
# 380 ps of slew at the typical corner, over the 150 ps that sign-off allows
foreach inst [dict values $new_cells] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    foreach iterm $sinks { leave_net $iterm }
    set buffer [new_clock_cell sg13g2_buf_8 $sinks]
    join_net [$buffer findITerm A] $gated
}

# Check each new gated clock against the fanout limit
foreach inst [dict values $new_cells] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set count [sinks [[$inst findITerm GCLK] getNet]]
    puts "eco: gate [$inst getName] drives $count sinks"
    if {$count > $fanout_limit} { error "eco: gate [$inst getName] drives $count sinks" }
}

# Join old nets where they have room, and give the new sinks of a full net buffers of their own from its driver,
# so that the old sinks of its buffer tree see no more load
set data_buffers $tree_buffers
dict for {root iterms} [expr {[info exists data_sinks] ? $data_sinks : {}}] {
    if {[llength $iterms] <= $fanout_limit - [sinks $root] || [llength [$root getBTerms]] > 0} {
        foreach iterm $iterms { join_net $iterm $root }
    } else {
        hang $iterms {} sg13g2_buf_2 {} $root
    }
}
puts "eco: [expr {$tree_buffers - $data_buffers}] buffers for new sinks of full nets"

# Remove what the changed registers left dead
puts "eco: removed [remove_dead] cells left dead by the changed registers"

# Scan enables of the new flops from the scan_en tree
set new_flops [lmap inst [dict values $new_cells] { if {![regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]} continue; set inst }]
set enable_tree [buffer_and_delay_tree [port_net scan_en]]
set enable_leaves [lmap net $enable_tree {
    if {[llength [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] ne "SCE"} continue; set iterm }]] == 0} continue
    set net
}]
set before $tree_buffers
hang [lmap inst $new_flops { $inst findITerm SCE }] $enable_tree sg13g2_buf_2 $enable_leaves
puts "eco: [llength $new_flops] new flops on the scan_en tree, [expr {$tree_buffers - $before}] new scan_en buffers"

# Hold the new gates open in test mode, from the nets that hold the old gates open
set test_mode_tree [buffer_and_delay_tree [port_net test_mode]]
set gate_enables [lmap net $test_mode_tree {
    if {[llength [lmap iterm [$net getITerms] { if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue; set iterm }]] == 0} continue
    set net
}]
set gate_branch {}
foreach net $gate_enables {
    while {[llength [$net getBTerms]] == 0} {
        set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
        if {$driver eq ""} break
        set net [[$driver findITerm A] getNet]
        dict set gate_branch $net 1
    }
}
set before $tree_buffers
hang [expr {[info exists test_mode_gates] ? $test_mode_gates : {}}] [concat $gate_enables [dict keys $gate_branch]] sg13g2_buf_2 $gate_enables [[$block findBTerm test_mode] getNet]
puts "eco: [llength $test_mode_gates] new clock gates held open by test_mode, [expr {$tree_buffers - $before}] new buffers"

# Follow a net through buffers, delay cells and inverter pairs to the scan input it feeds
proc scan_sink {net} {
    set queue [list [list $net 0]]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [lindex $queue $i] item inverted
        foreach iterm [$item getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {!$inverted && (($pin eq "SCD" && [regexp {^sg13g2_sdfrbpq_} $master]) || ($pin eq "D" && $master eq $::lockup_master))} { return $inst }
            if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master kind]} {
                set output [[$inst findITerm [expr {[string match *inv_ $kind] ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} { lappend queue [list $output [expr {$inverted ^ [string match *inv_ $kind]}]] }
            }
        }
    }
    return ""
}

proc scan_input_pin {inst} {
    $inst findITerm [expr {[[$inst getMaster] getName] eq $::lockup_master ? "D" : "SCD"}]
}

# Trace each chain from scan_in to scan_out
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements {}
    set net [port_net "scan_in\[$chain\]"]
    while 1 {
        set next [scan_sink $net]
        if {$next eq ""} break
        lappend elements $next
        set net [[$next findITerm Q] getNet]
    }
    lappend chains $elements
}

proc domain {inst} {
    if {[[$inst getMaster] getName] eq $::lockup_master} { return lockup }
    clock_of $inst
}
proc flop_count {elements} { llength [lmap inst $elements { if {[domain $inst] eq "lockup"} continue; set inst }] }

set old_lengths [lmap elements $chains { flop_count $elements }]
puts "eco: chain lengths before [join $old_lengths { }]"

# Chain targets: balanced, with the clk_cfg chain taking every new clk_cfg flop
set cfg_new [lmap inst $new_flops { if {[domain $inst] ne "clk_cfg"} continue; set inst }]
set core_new [lmap inst $new_flops { if {[domain $inst] ne "clk_core"} continue; set inst }]
if {[llength $cfg_new] + [llength $core_new] != [llength $new_flops]} { error "eco: a new flop is clocked from neither clock port" }
set cfg_chain -1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[llength [lmap inst [lindex $chains $chain] { if {[domain $inst] ne "clk_cfg"} continue; set inst }]] > 0} { set cfg_chain $chain }
}
if {$cfg_chain < 0} { error "eco: no chain carries clk_cfg flops" }
set total [expr {[tcl::mathop::+ {*}$old_lengths] + [llength $new_flops]}]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set order [lsort -integer -decreasing -indices $old_lengths]
set targets [lrepeat $scan_chains $base]
foreach chain [lmap c $order { if {$c == $cfg_chain} continue; set c }] {
    if {$extra == 0} break
    lset targets $chain [expr {$base + 1}]
    incr extra -1
}
if {$extra > 0} { lset targets $cfg_chain [expr {$base + 1}] }

# Move the head of the clk_cfg chain to the others where the new clk_cfg flops make it too long
set cfg_elements [lindex $chains $cfg_chain]
set moving [expr {[lindex $old_lengths $cfg_chain] + [llength $cfg_new] - [lindex $targets $cfg_chain]}]
if {$moving < 0} { error "eco: the clk_cfg chain would be short by [expr {-$moving}]" }
set moved [lrange $cfg_elements 0 $moving-1]
foreach inst $moved { if {[domain $inst] ne "clk_core"} { error "eco: the head of chain $cfg_chain is not clk_core" } }
lset chains $cfg_chain [lrange $cfg_elements $moving end]

# Put the new clk_cfg flops between the two clk_cfg flops nearest to them
proc insert_group {elements group clock} {
    set best -1
    set best_cost 0
    for {set i 1} {$i < [llength $elements]} {incr i} {
        set before [lindex $elements $i-1]
        set after [lindex $elements $i]
        if {[domain $before] ne $clock || [domain $after] ne $clock} continue
        set cost [expr {[distance $before [lindex $group 0]] + [distance [lindex $group end] $after]}]
        if {$best < 0 || $cost < $best_cost} {
            set best $i
            set best_cost $cost
        }
    }
    if {$best < 0} { error "eco: no $clock link to take the group" }
    linsert $elements $best {*}$group
}
proc by_place {insts} {
    lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
    }}} $insts
}
lset chains $cfg_chain [insert_group [lindex $chains $cfg_chain] [by_place $cfg_new] clk_cfg]

# Give the other chains the moved head first, then groups of the new clk_core flops
set core_new [by_place $core_new]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $cfg_chain} continue
    set need [expr {[lindex $targets $chain] - [lindex $old_lengths $chain]}]
    set take [expr {min($need, [llength $moved])}]
    set elements [lindex $chains $chain]
    if {$take > 0} {
        set elements [concat [lrange $moved 0 $take-1] $elements]
        set moved [lrange $moved $take end]
        incr need -$take
    }
    if {$need > 0} {
        set elements [insert_group $elements [lrange $core_new 0 $need-1] clk_core]
        set core_new [lrange $core_new $need end]
    }
    lset chains $chain $elements
}
if {[llength $moved] + [llength $core_new] > 0} { error "eco: [llength $moved] moved and [llength $core_new] new flops left over" }

# Connect each scan input to the flop before it, where it does not already come from there
proc scan_driver {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName] $inverted] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} { return [list cell $driver $inverted] }
        if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set restitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [list port "scan_in\[$chain\]"]
    foreach inst [lindex $chains $chain] {
        set iterm [scan_input_pin $inst]
        set now [scan_driver $iterm]
        if {$now ne [concat $previous 0]} {
            leave_net $iterm
            set net [expr {[lindex $previous 0] eq "port" ? [port_net [lindex $previous 1]] : [[[lindex $previous 1] findITerm Q] getNet]}]
            join_net $iterm $net
            incr restitched
        }
        set previous [list cell $inst]
    }
    set last [lindex [lindex $chains $chain] end]
    if {[lindex [net_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] 1] ne [$last getName]} {
        error "eco: chain $chain no longer ends on the flop that drives scan_out"
    }
}
puts "eco: $restitched scan inputs connected again"
puts "eco: chain lengths after [join [lmap elements $chains { flop_count $elements }] { }]"

# Write the chains as the scan checks read them
set out [open $eco_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [join [lmap inst [lindex $chains $chain] { $inst getName }] { }]"
}
close $out

# Remove the hold buffers of the links that changed
puts "eco: removed [remove_dead] cells left dead by the new links"

# Legalize what the ties, clock buffers and stitching added
global_connect
legalize

# Check that no start cell moved or changed
set kept 0
dict for {name info} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $removed_cells} { error "eco: start cell $name is gone" }
        continue
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $info} { error "eco: start cell $name moved or changed" }
    incr kept
}
puts "eco: $kept start cells kept in place, [llength $removed_cells] removed, [dict size $new_cells] cells added"

# Route the changed nets again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires removed from $rerouted changed nets"
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -end_incremental

detailed_route -output_drc $eco_dir/edit_drc.rpt -verbose 1
save_stage 1_edit

# List the start cells for the repair stage, which must leave them as they are
set out [open $eco_dir/start_cells.txt w]
dict for {name info} $start_cells {
    if {$name in $removed_cells} continue
    puts $out [list $name {*}$info]
}
close $out
set out [open $eco_dir/removed_cells.txt w]
foreach name $removed_cells { puts $out $name }
close $out
