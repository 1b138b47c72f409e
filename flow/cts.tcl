# Clock tree

set stage_corners {slow fast}
source flow/load.tcl
source flow/electrical.tcl
source flow/clock_trace.tcl
open_stage 6_placed
set block [ord::get_db_block]

# Take the SRAM clock pins off before the tree, keeping the clock gate of each
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set driver ""
    foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "cts: [$inst getName] has no clock driver" }
    $pin disconnect
    dict set srams $inst $driver
    puts "cts: [$inst getName] taken off [[$driver getInst] getName]"
}

# Hold each lane's clock gate beside its SRAM's clock pin while the tree is built
# The lane's tree then starts at the SRAM, so the SRAM takes its clock straight from the gate, ahead of the registers.
set halo_y [lindex $macro_halo 1]
dict for {inst driver} $srams {
    lassign [[$inst findITerm A_CLK] getAvgXY] found x y
    set box [$inst getBBox]
    set step [expr {round(($halo_y + 2.0) * [$block getDbUnitsPerMicron])}]
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $step : [$box yMax] + $step}]
    [$driver getInst] setLocation $x $y
}
detailed_placement
dict for {inst driver} $srams { [$driver getInst] setPlacementStatus FIRM }

# Build both trees, fanout 8 at every level
set_max_fanout $clock_fanout [current_design]
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_fanout -max_skew $clock_skew
estimate_parasitics -placement

# Hang each SRAM clock pin on the earliest net of its lane's branch that has room, beside its clock gate
dict for {inst driver} $srams {
    foreach net [branch_nets [$driver getNet]] {
        if {[llength [net_loads $net]] < $clock_fanout} break
    }
    [$inst findITerm A_CLK] connect $net
    dict set sram_nets $inst $net
}
dict for {inst driver} $srams { [$driver getInst] setPlacementStatus PLACED }
global_connect
detailed_placement
estimate_parasitics -placement

# Delay the clk_cfg tree to clk_core's insertion, since the tester drives both clocks in phase during shift
match_clock_latency

# Report the lead of each SRAM clock over its lane's registers, and stop if one leaves the bounds that the Liberty gives
source $build/sram_lead.tcl
proc report_leads {} {
    global srams sram_nets sram_lead_least sram_lead_most sram_hold_margin
    set least [expr {$sram_lead_least + $sram_hold_margin}]
    dict for {inst driver} $srams {
        set registers [lmap iterm [branch_sinks [$driver getNet]] {
            if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
            late_arrival $iterm
        }]
        set sram [late_arrival [$inst findITerm A_CLK]]
        set lanes [mean $registers]
        set lead [expr {$lanes - $sram}]
        puts [format "cts: %s clock at %.3f ns, lane registers %.3f ns (%d), lead %.3f ns, from %s" \
            [$inst getName] $sram $lanes [llength $registers] $lead [[dict get $sram_nets $inst] getName]]
        if {$lead < $least || $lead > $sram_lead_most} {
            error [format "cts: %s lead %.3f ns outside %.3f to %.3f ns" [$inst getName] $lead $least $sram_lead_most]
        }
    }
}
report_leads
report_clock_latency

# Time the tree as built, with the port budgets following it
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slews, then setup and hold at both corners, with a wider hold margin at the SRAM inputs
repair_design
widen_sram_hold
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_leads
puts "cts: after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_electrical

save_stage 7_cts
