# Clock tracing

# Tell whether a cell passes a clock on to its loads
proc clock_repeater {inst} {
    regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]
}

# Give the output pin of a repeater, or its input pin that carries the clock
proc repeater_output {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
}
proc repeater_input {inst} {
    $inst findITerm [expr {[regexp {slgcp} [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# List the load pins of a net
proc net_loads {net} {
    lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

# Collect the clock pins of registers and SRAMs below a net, through buffers, inverters and clock gates
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[clock_repeater $inst] && [[$iterm getMTerm] getName] ne "SCE" && [[$iterm getMTerm] getName] ne "GATE"} {
            set next [[repeater_output $inst] getNet]
            if {$next ne "NULL"} { lappend sinks {*}[branch_sinks $next] }
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK}} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# List the nets of a branch, root first, level by level
proc branch_nets {net} {
    set nets [list $net]
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach here $level {
            foreach iterm [net_loads $here] {
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
                set out [[repeater_output $inst] getNet]
                if {$out ne "NULL"} { lappend next $out }
            }
        }
        lappend nets {*}$next
        set level $next
    }
    return $nets
}

# Give a pin's late clock arrival, in ns
proc late_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    get_property $pin arrival_max_rise
}
proc early_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    get_property $pin arrival_min_rise
}

# Average a list
proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Give the mean late arrival at a clock's registers, without SRAMs and clock gates
proc mean_latency {clock} {
    mean [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[regexp {^(RM_|sg13g2_slgcp)} [get_property [get_lib_cells -of_objects [$pin instance]] name]]} continue
        get_property $pin arrival_max_rise
    }]
}

# Match clk_cfg's mean latency to clk_core's with a chain of buffers behind the clk_cfg port
# A buffer goes in or comes out next to the port, one at a time, until the two lie within half the tolerance.
# On extracted wires the other nets keep their extraction, and the few changed ones are timed without wire.
proc match_clock_latency {{parasitics placement}} {
    global clock_match clock_match_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm clk_cfg]
    set box [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / $dbu - 20.0}]]
    set ::clock_match_count [llength [lmap inst [$block getInsts] { if {![string match clk_cfg_match_* [$inst getName]]} continue; set inst }]]
    for {set step 0} {$step < 64} {incr step} {
        set gap [expr {[mean_latency clk_core] - [mean_latency clk_cfg]}]
        set chain [lsort -dictionary [lmap inst [$block getInsts] {
            if {![string match clk_cfg_match_* [$inst getName]]} continue
            $inst getName
        }]]
        if {abs($gap) <= $clock_match / 2} break
        if {$gap > 0} {
            insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_match_buffer -location $place \
                -buffer_name clk_cfg_match_${parasitics}_[incr ::clock_match_count] -net_name clk_cfg_match_${parasitics}_net
        } elseif {[llength $chain]} {
            set first [$block findInst [lindex $chain end]]
            foreach name $chain {
                set inst [$block findInst $name]
                if {[[$inst findITerm A] getNet] eq [$port getNet]} { set first $inst }
            }
            foreach iterm [$first getITerms] {
                if {[$iterm isInputSignal]} { set in [$iterm getNet] }
                if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
            }
            foreach load [net_loads $out] {
                $load disconnect
                $load connect $in
            }
            odb::dbInst_destroy $first
            odb::dbNet_destroy $out
        } else {
            break
        }
        if {$parasitics ne "extracted"} { estimate_parasitics -$parasitics }
    }
    set count [llength [lmap inst [$block getInsts] { if {![string match clk_cfg_match_* [$inst getName]]} continue; set inst }]]
    puts [format "clk_cfg: %d buffers behind its port, mean latency %.3f ns against clk_core's %.3f ns" \
        $count [mean_latency clk_cfg] [mean_latency clk_core]]
}
