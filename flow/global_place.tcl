# Global placement

source flow/load.tcl
open_stage 3_grid

# Buffer the ports
buffer_ports

# Keep the port buffers through later repairs, which may take out a lone repeater behind an input
# The scan ports get their buffers when the chains are stitched.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [string match scan_out* [$bterm getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}

# Spread the cells, weighting nets by timing
global_placement -timing_driven -density $place_density

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 4_global
