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

save_stage 2_scan
