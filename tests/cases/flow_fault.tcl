# Flow fault: a constraint on no object, an unconstrained input, overlapping SRAMs and an open supply pin

# Name a port that the design lacks
set_false_path -from [get_ports s_pix_tkeep]

# Drop the budget of one pixel input
set_input_delay 0 -clock clk_core [get_ports s_pix_tvalid]
unset_input_delay -clock clk_core [get_ports s_pix_tvalid]

# Slide lane 2's SRAM onto lane 1's
set block [ord::get_db_block]
set sram [$block findInst {g_lane\[2\].u_lane.u_sram.u_macro}]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + 20000}]
$sram setPlacementStatus FIRM

# Take one flop off the supply
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]]} continue
    [$inst findITerm VDD] disconnect
    break
}
