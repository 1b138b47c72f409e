# Power grid

source flow/load.tcl
open_stage 2_scan

# Join the supply pins of cells and SRAMs
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, Metal5 straps across cells and SRAMs, and TopMetal1 straps as the supply pins
# The rails and the Metal5 straps both run east to west, so each joins the TopMetal1 straps that cross it.
# Each Metal5 strap lies in the middle of a row, clear of the rails, so that no rail's via stack meets a strap of the other net.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
    -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Join the SRAMs' Metal4 supply stripes to the Metal5 straps that cross them
define_pdn_grid -macro -name sram_grid -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
pdngen

# Check that every supply pin reaches the straps
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
