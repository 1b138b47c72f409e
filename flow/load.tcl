# Stage set-up

source flow/settings.tcl
set_thread_count $::env(THREADS)
foreach lib $slow_libs { read_liberty $lib }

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
