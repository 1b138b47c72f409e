# Liberty model check: the hand-off timing model against the routed block
#
# MODEL_SIDE=block times the routed layout with its extracted wires and the
# functional SDC at one corner, and writes each data port's external times
# (input arrival, output required) and its worst setup and hold slack.
# MODEL_SIDE=model reads the LEF and the Liberty model of the same corner into
# a one-instance wrapper, applies the functional SDC with those external
# times, and compares each port's slacks with the block's.

set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set stage_corners $corner
source flow/settings.tcl
set_thread_count $::env(THREADS)
set views $::env(FLOW_DIR)/views
set out_dir $::env(MODEL_DIR)
file mkdir $out_dir
set table $out_dir/block_$corner.txt
# Allowed difference between a port's slack read through the timing model and
# the routed block's. The model's tables interpolate each arc over input slew
# and load and lump an input's net into one pin capacitance, where the block
# times the extracted net to every register; 50 ps is the hold uncertainty that
# the block keeps and a top keeps on its own clocks.
set tolerance 0.05

# The functional mode's data ports: clocks, resets and test ports are left out
# (case analysis or bounds without a budget)
proc data_ports {} {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[regexp {^(clk_|rst_|scan_|test_mode)} $name]} continue
        lappend ports $port
    }
    return $ports
}

# Worst slack of the paths from an input or to an output, or "none"
proc port_slack {port direction delay} {
    set flag [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $flag $port -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { return none }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_property $path required]]
}

set ::clock_tree_built 1
set ::test_controls_free 0

if {$side eq "block"} {
    foreach lib [set ${corner}_libs] { read_liberty $lib }
    read_db $::env(FLOW_DIR)/final/colonsay_had.odb
    read_sdc $func_sdc
    read_spef $views/colonsay_had_$corner.spef
    set fh [open $table w]
    puts $fh "# corner $corner: port direction clock ext_max ext_min setup_slack hold_slack"
    foreach port [data_ports] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set setup [port_slack $port $direction max]
        set hold [port_slack $port $direction min]
        if {$direction eq "input"} {
            # Input: the external arrival at the port, before its driver
            set ext_max [get_property $port arrival_max]
            set ext_min [get_property $port arrival_min]
        } else {
            # Output: the required times, setup and hold
            set ext_max [expr {$setup eq "none" ? "none" : [lindex $setup 1]}]
            set ext_min [expr {$hold eq "none" ? "none" : [lindex $hold 1]}]
        }
        set clock [expr {[string match cfg_* $name] ? "clk_cfg" : "clk_core"}]
        puts $fh [list $name $direction $clock $ext_max $ext_min [lindex $setup 0] [lindex $hold 0]]
    }
    close $fh
    puts "model check: block at the $corner corner, [llength [data_ports]] data ports written to $table"
    exit 0
}

# Model side: the cells for the SDC's driving cell, the model, its abstract
set model_lib [expr {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) ne "" ? $::env(MODEL_LIB) : "$views/colonsay_had_$corner.lib"}]
read_liberty [lindex [set ${corner}_libs] 0]
read_liberty $model_lib
read_lef $tech_lef
read_lef $views/colonsay_had.lef
set wrapper $out_dir/wrapper_$corner.v
set fh [open $table r]
set rows [lmap line [split [read $fh] "\n"] { if {$line eq "" || [string index $line 0] eq "#"} continue; set line }]
close $fh
if {![llength $rows]} { error "model check: $table holds no ports" }

# One instance of the block, every port wired straight through
set model_cell [get_lib_cells colonsay_had]
if {![llength $model_cell]} { error "model check: $model_lib has no cell colonsay_had" }
set port_list {}
set declarations {}
set connections {}
set buses {}
set directions {}
foreach lib_port [get_lib_pins colonsay_had/*] {
    set name [get_name $lib_port]
    if {[regexp {^(VDD|VSS)$} $name]} continue
    set bit -1
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { set bus $name }
    set high [expr {[dict exists $buses $bus] ? max([dict get $buses $bus], $bit) : $bit}]
    dict set buses $bus $high
    dict set directions $bus [get_property $lib_port direction]
}
dict for {bus high} $buses {
    set dir [expr {[dict get $directions $bus] eq "output" ? "output" : "input"}]
    lappend port_list $bus
    lappend declarations [expr {$high < 0 ? "  $dir $bus;" : "  $dir \[$high:0\] $bus;"}]
    lappend connections "    .$bus\($bus\)"
}
set fh [open $wrapper w]
puts $fh "// Wrapper of one colonsay_had instance for the model check; written by flow/model_check.tcl"
puts $fh "module model_wrapper ([join $port_list {, }]);"
puts $fh [join $declarations "\n"]
puts $fh "  colonsay_had u_block (\n[join $connections ",\n"]\n  );"
puts $fh "endmodule"
close $fh
read_verilog $wrapper
link_design model_wrapper

# The functional SDC's clocks, uncertainties, derates, drivers and loads; the
# model's delay arcs carry no derate of their own, so the SDC's apply to them
read_sdc $func_sdc

# The block's external times at this corner, counted from the ideal clock edge at the port
foreach row $rows {
    lassign $row name direction clock ext_max ext_min
    if {$ext_max eq "none" || $ext_min eq "none"} continue
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max $ext_max [get_ports $name]
        set_input_delay -clock $clock -min $ext_min [get_ports $name]
    } else {
        # Equal required times: setup at period - uncertainty - delay, hold at uncertainty - delay
        set setup_unc [expr {$clock eq "clk_cfg" ? 0.6 : 0.2}]
        set hold_unc 0.05
        set_output_delay -clock $clock -max [expr {$period - $setup_unc - $ext_max}] [get_ports $name]
        set_output_delay -clock $clock -min [expr {$hold_unc - $ext_min}] [get_ports $name]
    }
}

# Compare each port's slacks
set report $out_dir/[expr {[info exists ::env(MODEL_REPORT)] && $::env(MODEL_REPORT) ne "" ? $::env(MODEL_REPORT) : "model_$corner.rpt"}]
set fh [open $report w]
set fails 0
set worst 0.0
set compared 0
puts $fh [format "%-20s %-6s %10s %10s %8s %10s %10s %8s" port dir "setup blk" "setup mdl" diff "hold blk" "hold mdl" diff]
foreach row $rows {
    lassign $row name direction clock ext_max ext_min block_setup block_hold
    set port [get_ports $name]
    if {![llength $port]} {
        puts $fh "$name: FAIL, not a pin of the model"
        incr fails
        continue
    }
    set model_setup [lindex [port_slack $port $direction max] 0]
    set model_hold [lindex [port_slack $port $direction min] 0]
    set line [format "%-20s %-6s" $name [expr {$direction eq "input" ? "in" : "out"}]]
    set bad 0
    foreach {block model} [list $block_setup $model_setup $block_hold $model_hold] {
        if {$block eq "none" || $model eq "none"} {
            if {$block ne $model} { set bad 1 }
            append line [format " %10s %10s %8s" $block $model -]
            continue
        }
        set diff [expr {$model - $block}]
        set worst [expr {max($worst, abs($diff))}]
        if {abs($diff) > $tolerance} { set bad 1 }
        append line [format " %10.3f %10.3f %+8.3f" $block $model $diff]
        incr compared
    }
    if {$bad} { incr fails; append line "  FAIL" }
    puts $fh $line
}
close $fh
puts "model check: $corner corner, [llength $rows] ports, $compared slacks compared, largest difference [format %.3f $worst] ns against $tolerance ns; table in $report"
if {$fails} {
    puts "model check: FAIL at the $corner corner, $fails ports differ"
    exit 1
}
puts "model check: PASS at the $corner corner"
