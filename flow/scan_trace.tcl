# Scan tracing

# Follow a net back through buffers, inverters and clock gates to a port, a constant or a cell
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
            set input [expr {$kind in {slgcp lgcp} ? "CLK" : "A"}]
            set found [net_source [[$inst findITerm $input] getNet]]
            if {$kind eq "inv"} { lset found end [expr {![lindex $found end]}] }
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
