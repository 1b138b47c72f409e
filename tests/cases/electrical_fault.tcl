# Electrical fault: an SRAM read data pin loaded past 64 fF and an inverter past its own limit

source flow/load.tcl
source flow/electrical.tcl
read_db $build/6_placed.odb
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# Report the design as placed
puts "electrical fault: as placed"
set before [report_electrical]

# Hang five sg13g2_buf_16 inputs (about 80 fF) on lane 0's A_DOUT[0], beside the SRAM pin
set pin {g_lane[0].u_lane.u_sram.u_macro/A_DOUT[0]}
set sram [$block findInst {g_lane\[0\].u_lane.u_sram.u_macro}]
set net [[$sram findITerm {A_DOUT[0]}] getNet]
lassign [$sram getLocation] x y
for {set i 0} {$i < 5} {incr i} {
    set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] electrical_fault_load_$i]
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
}

# Hang 25 sg13g2_buf_16 inputs (about 400 fF) on an inverter whose Liberty limit is 300 fF
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && [regexp {^\w+$} [$inst getName]]} break
}
set inverter_net [[$inst findITerm Y] getNet]
lassign [$inst getLocation] x y
for {set i 0} {$i < 25} {incr i} {
    set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] electrical_fault_inverter_load_$i]
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $inverter_net
}
puts "electrical fault: inverter [$inst getName]/Y loaded"
estimate_parasitics -placement

# Report again
puts "electrical fault: with $pin loaded"
set after [report_electrical]
puts "electrical fault: $before violators before, $after after"
