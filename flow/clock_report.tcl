# Clock tree report

set stage_corners $::env(REPORT_CORNER)
source flow/load.tcl
source flow/clock_trace.tcl
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
set ::test_controls_free 0
read_sdc $func_sdc
source $rc_script
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
file mkdir $build/reports
set out [open $build/reports/clocks_[file tail $stage]_$stage_corners.txt w]

# Print a line to the log and the report
proc say {text} {
    puts "clocks: $text"
    puts $::out $text
}
say "stage $stage, corner $stage_corners"

# Gather the register clock pins of each clock, without SRAMs and clock gates
set arrival {}
foreach clock {clk_core clk_cfg} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[regexp {^(RM_|sg13g2_slgcp)} [get_property [get_lib_cells -of_objects [$pin instance]] name]]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        dict set arrival $clock [get_full_name $pin] [expr {($late + $early) / 2}]
    }
}

# Report insertion delay and skew of each clock
dict for {clock pins} $arrival {
    set times [dict values $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set mean_of $clock [mean $times]
    say [format "%s: %d registers, insertion delay %.3f ns mean (%.3f to %.3f), skew %.3f ns" \
        $clock [llength $times] [mean $times] $low $high [expr {$high - $low}]]
}

# Check the fanout of every clock net
set worst 0
set crowded 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [llength [net_loads $net]]
    set worst [expr {max($worst, $loads)}]
    if {$loads > $clock_fanout} { incr crowded }
}
say "clock nets: largest fanout $worst, $crowded over $clock_fanout"

# Report each SRAM clock's lead over its lane's registers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    set gate ""
    while {$gate eq ""} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![clock_repeater $driver]} break
        if {[regexp {slgcp} [[$driver getMaster] getName]]} { set gate $driver; break }
        set net [[repeater_input $driver] getNet]
    }
    if {$gate eq ""} {
        say "[$inst getName]: FAIL, its clock comes from no clock gate"
        continue
    }
    set registers [lmap sink [branch_sinks [[$gate findITerm GCLK] getNet]] {
        if {[[$sink getMTerm] getName] eq "A_CLK"} continue
        expr {([late_arrival $sink] + [early_arrival $sink]) / 2}
    }]
    set sram [expr {([late_arrival $pin] + [early_arrival $pin]) / 2}]
    say [format "%s: clock at %.3f ns, %d lane registers at %.3f ns mean, lead %.3f ns" \
        [$inst getName] $sram [llength $registers] [mean $registers] [expr {[mean $registers] - $sram}]]
}

# Report the spread of the port registers against their clock's mean arrival
# Walk from a net through logic to the registers it reaches, forward or back
proc port_registers {net direction} {
    set found {}
    set seen {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo here]
        if {[dict exists $seen $here]} continue
        dict set seen $here 1
        foreach iterm [$here getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set clock [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm GATE_N]}]
            if {$clock ne "NULL"} {
                if {[$iterm getMTerm] ne [$clock getMTerm]} { lappend found $clock }
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend todo $next }
            }
        }
    }
    return $found
}

# Report the spread of the port registers against their clock's mean arrival
# The functional mode holds the scan enable, scan inputs and test mode, and bounds the resets by set_max_delay alone, so those ports are left out.
set port_pins {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [regexp {^(scan_en|scan_in|test_mode|clk_|rst_)} [$bterm getName]]} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
    foreach iterm [port_registers $net $direction] {
        dict set port_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" 1
    }
}
dict for {clock pins} $arrival {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.02 * $period, 0.3)}]
    set worst 0.0
    set count 0
    set where ""
    dict for {name time} $pins {
        if {![dict exists $port_pins $name]} continue
        incr count
        set off [expr {abs($time - [dict get $mean_of $clock])}]
        if {$off > $worst} { set worst $off; set where $name }
    }
    say [format "%s: %d port registers, farthest %.3f ns from the mean (%s), limit %.3f ns" $clock $count $worst $where $limit]
}
close $out
