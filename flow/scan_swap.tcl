# Scan flop swap

source flow/load.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin under the same name; the scan pins stay open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} [[$inst getMaster] getName] -> flop]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    $inst rename "${name}__plain"
    set twin [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flops swapped"

# Count what is left unswapped
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]]} { incr plain }
}
puts "scan swap: $plain plain flops left"

# Tie the test enable of every clock gate to test_mode, so that scan shift reaches the gated registers
# Synthesis ties the inferred gates' SCE low. Their tie cells go with the last load.
set test_mode [[$block findBTerm test_mode] getNet]
set tied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    set old [$enable getNet]
    if {$old ne "NULL" && [$old getName] eq [$test_mode getName]} continue
    $enable disconnect
    $enable connect $test_mode
    incr tied
    if {$old eq "NULL" || [llength [$old getBTerms]]} continue
    set loads [lmap iterm [$old getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads]} continue
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
}
puts "scan swap: $tied clock gates tied to test_mode"

save_stage 2_scan
