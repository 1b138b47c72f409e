# Spare tie faults

# Move a lane 0 NAND2 input onto lane 1's tie and a tree NOR2 input onto the tree's tie-high, leave an intake NOR2
# input open, clock a score flop from a clock gate and a register port flop from clk_core, and remove a grid cell
set block [ord::get_db_block]
foreach name {spare_lane0_nand2_1_0 spare_intake_nor2_1_2 spare_tree_nor2_1_1} {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
}
foreach name {spare_lane1_low_0 spare_tree_high_0} { [$block findNet $name] setDoNotTouch 0 }
set moved [[$block findInst spare_lane0_nand2_1_0] findITerm A]
$moved disconnect
$moved connect [$block findNet spare_lane1_low_0]
set raised [[$block findInst spare_tree_nor2_1_1] findITerm B]
$raised disconnect
$raised connect [$block findNet spare_tree_high_0]
[[$block findInst spare_intake_nor2_1_2] findITerm B] disconnect
set gate ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm GCLK] getNet] ne "NULL"} { set gate $inst; break }
}
set flop [[$block findInst spare_score_sdfrbp_1_0] findITerm CLK]
$flop disconnect
$flop connect [[$gate findITerm GCLK] getNet]
set flop [[$block findInst spare_register_port_sdfrbp_1_1] findITerm CLK]
set core [[$block findInst spare_lane0_sdfrbp_1_0] findITerm CLK]
$flop disconnect
$flop connect [$core getNet]
set grid [lindex [lmap inst [$block getInsts] { if {![string match spare_grid_*_xor2_1_0 [$inst getName]]} continue; set inst }] 0]
puts "spare fault: removing [$grid getName]"
$grid setDoNotTouch 0
foreach iterm [$grid getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
odb::dbInst_destroy $grid
puts "spare fault: moved, raised, opened and regated pins, removed a grid cell"
