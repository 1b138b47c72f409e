# Scan tracing

# Follow a net back through buffers, inverters and clock gates to a port, a constant, a cell or an open input
proc net_source {net} {
    global source_of
    if {[info exists source_of($net)]} { return $source_of($net) }
    set found {const "" 0}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set found [list port [$bterm getName] 0] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master -> kind]} {
            set input [[$inst findITerm [expr {$kind in {slgcp lgcp} ? "CLK" : "A"}]] getNet]
            if {$input eq "NULL"} {
                set found [list open [$inst getName] 0]
            } else {
                set found [net_source $input]
                if {$kind eq "inv"} { lset found end [expr {![lindex $found end]}] }
            }
        } elseif {![regexp {^sg13g2_tie} $master]} {
            set found [list cell [$inst getName] 0]
        }
    }
    set source_of($net) $found
    return $found
}

# Name the clock of a flop or latch by its port, with ~ where it arrives inverted
proc clock_of {inst} {
    set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]
    lassign [net_source [[$inst findITerm $pin] getNet]] kind name inverted
    if {$kind ne "port"} { return "" }
    expr {$inverted ? "$name~" : $name}
}

# Tell whether a flop is the first stage of a synchronizer: it samples another clock's flop, or loads a constant under a reset from a port
proc first_stage {inst} {
    set block [ord::get_db_block]
    lassign [net_source [[$inst findITerm D] getNet]] kind name
    if {$kind eq "cell"} {
        set driver [$block findInst $name]
        return [expr {[regexp {^sg13g2_s?dfrbpq?_} [[$driver getMaster] getName]] && [clock_of $driver] ne [clock_of $inst]}]
    }
    expr {$kind eq "const" && [lindex [net_source [[$inst findITerm RESET_B] getNet]] 0] eq "port"}
}

# Find the net that a port's input buffer drives, or the port's own net
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^sg13g2_buf} [[$buffer getMaster] getName]]} { return [[$buffer findITerm X] getNet] }
    }
    return $net
}

# Follow a scan link forward from a net through buffers, delay cells and inverters
# Return each scan input or scan output port reached, with the cells on the way to it
proc scan_link {net} {
    global lockup_master
    set reached {}
    set visited {}
    set pending [list $net {}]
    while {[llength $pending]} {
        set pending [lassign $pending here path]
        if {[dict exists $visited $here]} continue
        dict set visited $here 1
        foreach bterm [$here getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend reached [list port [$bterm getName] $path]
            }
        }
        foreach iterm [$here getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_master)} {
                lappend reached [list cell $inst $path]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] [concat $path [list $inst]] }
                }
            }
        }
    }
    return $reached
}

# Trace a chain from its scan input port, link by link, to the port that its last cell reaches
# Return a dict of the scan cells in shift order, the end port, the cells passed by kind and the faults found.
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set from "scan_in\[$chain\]"
    set cells {}
    set seen {}
    set passed {buf 0 dlygate 0 inv 0}
    set faults {}
    set end ""
    if {$net eq "NULL"} { lappend faults "nothing on $from" }
    while {$net ne "NULL" && $end eq ""} {
        set reached [scan_link $net]

        # Check that the link has one destination and keeps its phase
        if {[llength $reached] != 1} {
            set names [lmap item $reached { lassign $item kind target; expr {$kind eq "port" ? $target : [$target getName]} }]
            if {[llength $names]} {
                lappend faults "the link after $from reaches [llength $names] scan inputs or ports ([lrange $names 0 3])"
            } else {
                lappend faults "the link after $from reaches no scan input or port"
            }
            break
        }
        lassign [lindex $reached 0] kind target path
        set inverters 0
        foreach inst $path {
            set kind_passed [lindex [regexp -inline {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] 1]
            dict incr passed $kind_passed
            if {$kind_passed eq "inv"} { incr inverters }
        }
        if {$inverters % 2} { lappend faults "$inverters inverters between $from and the next scan input" }

        # Stop at a port, or step to the next cell
        if {$kind eq "port"} {
            set end $target
        } elseif {[dict exists $seen $target]} {
            lappend faults "a loop back to [$target getName]"
            break
        } else {
            dict set seen $target 1
            lappend cells $target
            set net [[$target findITerm Q] getNet]
            set from [$target getName]
            if {$net eq "NULL"} {
                lappend faults "nothing on the output of $from"
                break
            }
        }
    }
    dict create cells $cells end $end passed $passed faults $faults
}
