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
    source $rc_script
    set_dont_use $dont_use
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
