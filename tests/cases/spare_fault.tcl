# Spare tie faults

# Move a lane 0 NAND2 input onto lane 1's tie, leave an intake NOR2 input open and clock a score flop from a clock gate
set block [ord::get_db_block]
foreach name {spare_lane0_nand2_1_0 spare_intake_nor2_1_2} {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
}
[$block findNet spare_lane1_low_0] setDoNotTouch 0
set moved [[$block findInst spare_lane0_nand2_1_0] findITerm A]
$moved disconnect
$moved connect [$block findNet spare_lane1_low_0]
[[$block findInst spare_intake_nor2_1_2] findITerm B] disconnect
set gate ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm GCLK] getNet] ne "NULL"} { set gate $inst; break }
}
set flop [[$block findInst spare_score_sdfrbp_1_0] findITerm CLK]
$flop disconnect
$flop connect [[$gate findITerm GCLK] getNet]
puts "spare fault: moved, opened and regated three pins"
