# Scan chain stitching

source flow/load.tcl
source flow/scan_trace.tcl
open_stage 4_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the scan flops and the clock of each
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_\d$} [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
    set domain($inst) [clock_of $inst]
    if {$domain($inst) eq ""} { error "scan stitch: [$inst getName] is clocked from no port" }
    lappend flops $inst
}
foreach inst $flops { dict lappend members $domain($inst) $inst }
dict for {clock list} $members { puts "scan stitch: [llength $list] flops on $clock" }

# Mark the first stage of every synchronizer, which no chain may end on
set first_stages {}
foreach inst $flops {
    if {[first_stage $inst]} { dict set first_stages $inst 1 }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# Cut the clock domains, largest first, into chains whose lengths differ by one at most
set total [llength $flops]
set starts {}
for {set chain 0} {$chain <= $scan_chains} {incr chain} { lappend starts [expr {$chain * $total / $scan_chains}] }
set order [lsort -command {apply {{a b} {expr {[llength [dict get $::members $b]] - [llength [dict get $::members $a]]}}}} [dict keys $members]]
set pieces {}
set position 0
set chain 0
foreach clock $order {
    set left [llength [dict get $members $clock]]
    while {$left > 0} {
        while {$position >= [lindex $starts $chain+1]} { incr chain }
        set step [expr {min([lindex $starts $chain+1] - $position, $left)}]
        lappend pieces [list $chain $clock $step]
        incr left -$step
        incr position $step
    }
}

# Split a set of flops by place into groups of the given sizes
proc split_by_place {insts sizes} {
    if {[llength $sizes] == 1} { return [list $insts] }
    set half [expr {[llength $sizes] / 2}]
    set first [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}}} $axis] $insts]
    concat [split_by_place [lrange $sorted 0 $first-1] [lrange $sizes 0 $half-1]] \
           [split_by_place [lrange $sorted $first end] [lrange $sizes $half end]]
}

# Order a group in rows of alternating direction
proc serpentine {insts band} {
    set rows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend rows [expr {$y / $band}] $inst
    }
    set result {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $rows $row]]
        if {$flip} { set line [lreverse $line] }
        lappend result {*}$line
        set flip [expr {!$flip}]
    }
    return $result
}

# Fill each chain piece from its clock's groups
set band [expr {20 * $dbu}]
foreach clock $order {
    set sizes [lmap piece $pieces { if {[lindex $piece 1] ne $clock} continue; lindex $piece 2 }]
    set groups($clock) [split_by_place [dict get $members $clock] $sizes]
}
foreach piece $pieces {
    lassign $piece chain clock size
    set group [lindex $groups($clock) 0]
    set groups($clock) [lrange $groups($clock) 1 end]
    dict lappend chains $chain [list $clock [serpentine $group $band]]
}

# Give an output pin a net, making one if it has none
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove a net that nothing reads, with the cells that only drive it
proc remove_dead {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inputs [lmap term [$inst getITerms] { if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue; $term getNet }]
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead $input }
    }
    odb::dbNet_destroy $net
}

# Place a new cell beside another
proc place_beside {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitch each chain, with a lockup latch wherever the clock changes
set scan_enable [port_net scan_en]
set lockup [$db findMaster $lockup_master]
set tie_high [$db findMaster sg13g2_tiehi]
set port_buffer [$db findMaster sg13g2_buf_2]
set report [open $build/scan_chains.txt w]
set latches 0
dict for {chain segments} $chains {

    # Keep the chain from ending on a synchronizer's first stage
    lassign [lindex $segments end] clock insts
    set at [expr {[llength $insts] - 1}]
    while {$at > 0 && [dict exists $first_stages [lindex $insts $at]]} { incr at -1 }
    set insts [concat [lrange $insts 0 $at-1] [lrange $insts $at+1 end] [list [lindex $insts $at]]]
    lset segments end [list $clock $insts]

    # Buffer the scan input at its pin, which the port buffering before placement skipped while the port had no load
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm X] connect $previous
    set pin [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}] \
        [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    set last {}
    set names {}
    set clocks {}
    foreach segment $segments {
        lassign $segment clock insts
        if {$last ne ""} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
            set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_${chain}_$latches"]
            set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$latches"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            set previous [pin_net $latch Q]
            place_beside $latch $last
            place_beside $tie $last
            lappend names [$latch getName]
            incr latches
        }
        foreach inst $insts {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [pin_net $inst Q]
            set last $inst
            lappend names [$inst getName]
        }
        lappend clocks $clock
    }

    # Drive the scan output from the chain's end through a buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    place_beside $buffer $last
    $buffer setDoNotTouch 1
    remove_dead $old
    puts "scan stitch: chain $chain, [llength $names] cells, clocks [join $clocks { then }]"
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [join $names { }]"
}
close $report
puts "scan stitch: $total flops in [dict size $chains] chains, $latches lockup latches"

# Join the new cells to the supplies
global_connect

save_stage 5_stitch
