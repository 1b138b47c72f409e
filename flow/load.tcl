# Stage set-up

source flow/settings.tcl
set_thread_count $::env(THREADS)

# Read the slow corner, or the corners that a stage names
if {![info exists stage_corners]} { set stage_corners slow }
if {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [set ${stage_corners}_libs] { read_liberty $lib }
}

# Read the constraints; the flow leaves the test controls free
proc read_constraints {} {
    global func_sdc rc_script dont_use
    set ::test_controls_free 1
    read_sdc $func_sdc
    clock_gates_early [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    source $rc_script
    set_dont_use $dont_use
}

# Clock the gates ahead of their registers by the lead that the tree will give them, and drop that once the tree is built
proc clock_gates_early {built} {
    global unit_gate_lead unit_gate_pattern gate_lead
    set units {}
    set others {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set name [$inst getName]
        set unit 0
        foreach pattern $unit_gate_pattern { if {[string match $pattern $name]} { set unit 1 } }
        if {$unit} { lappend units $name/CLK } else { lappend others $name/CLK }
    }
    # Hold the registers' clock pins at zero, since an ideal latency on a gate reaches everything behind it
    set registers [all_registers -clock_pins]
    if {$built} {
        if {[llength $units] + [llength $others]} { unset_clock_latency [concat [get_pins $units] [get_pins $others] $registers] }
        return
    }
    if {[llength $units]} { set_clock_latency [expr {-$unit_gate_lead}] [get_pins $units] }
    if {[llength $others]} { set_clock_latency [expr {-$gate_lead}] [get_pins $others] }
    set_clock_latency 0.0 $registers
    puts "clock gates: [llength $units] unit gates $unit_gate_lead ns and [llength $others] others $gate_lead ns ahead of their registers"
}

# Open the checkpoint of an earlier stage
proc open_stage {name} {
    global build
    read_db $build/$name.odb
    read_constraints
}

# Save a checkpoint as database and DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved $build/$name.odb and .def"
}

# Ask the SRAM inputs for more hold than the rest, on top of the SDC's 0.05 ns, while repair runs
proc widen_sram_hold {} {
    global hold_margin sram_hold_margin
    set pins [get_pins -hierarchical */A_CLK]
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $pins
    puts "widened hold at [llength $pins] SRAM clock pins"
}

# List a spare group's cells as master, kind and name, gates first, then the tie cells that hold their inputs
proc spare_group_cells {} {
    global spare_mix spare_high_masters spare_tie_fanout
    set db [ord::get_db]
    set cells {}
    set low 0
    set high 0
    foreach {master count} $spare_mix {
        set inputs 0
        foreach mterm [[$db findMaster $master] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} { incr inputs }
        }
        regsub {^sg13g2_} $master {} kind
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master gate ${kind}_$index]
            if {$master in $spare_high_masters} { incr high $inputs } else { incr low $inputs }
        }
    }
    for {set index 0} {$index < ($low + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
        lappend cells [list sg13g2_tielo tie tielo_$index]
    }
    for {set index 0} {$index < ($high + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
        lappend cells [list sg13g2_tiehi tie tiehi_$index]
    }
    return $cells
}
