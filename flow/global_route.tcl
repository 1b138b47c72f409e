# Global routing

set stage_corners {slow fast}
source flow/load.tcl
source flow/electrical.tcl
source flow/clock_trace.tcl
open_stage 7_cts
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Guard the SRAMs' inputs and the gates that their outputs drive with antenna diodes
# The SRAM's abstract states no antenna values, so the router's check cannot see these nets' long wires.
set diode [$db findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set guarded {}
        if {[$iterm isInputSignal]} {
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [regexp {^sg13g2_tie} [[[$other getInst] getMaster] getName]]} { set tied 1 }
            }
            if {$tied} continue
            lappend guarded $iterm
        } else {
            foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend guarded $load } }
        }
        foreach pin $guarded {
            set cell [odb::dbInst_create $block $diode "sram_antenna_$diodes"]
            [$cell findITerm A] connect $net
            lassign [$pin getAvgXY] found x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr diodes
        }
    }
}
puts "global route: $diodes antenna diodes at the SRAMs"
global_connect
detailed_placement
check_placement

# Route on the signal layers, keeping room on the crowded lower layers
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer share} $global_adjustment { set_global_routing_layer_adjustment $layer $share }
file mkdir $build/reports
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair timing on the routes, then protect long nets from antenna damage
estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
global_route -start_incremental
match_clock_latency global_routing
repair_design
widen_sram_hold
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin 30
global_connect
check_placement

# Report
estimate_parasitics -global_routing
puts "global route: after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_electrical

save_stage 8_global_route
