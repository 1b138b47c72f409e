# Floorplan

source flow/load.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $build/synth/synth.v
link_design colonsay_had
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the netlist, counting every flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
        set twin [[ord::get_db] findMaster sg13g2_s$flop]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Count the planned spare groups, which join the cells in detailed placement
set spare_area 0.0
foreach cell [spare_group_cells] {
    set master [[ord::get_db] findMaster [lindex $cell 0]]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set spare_area [expr {$spare_area * $spare_groups}]
set planned_cells [expr {$cell_area * (1.0 + $tree_and_repair) + $spare_area}]
set core_area [expr {($planned_cells + $macro_area) / $utilization}]
set row_height 3.78
set site_width 0.48
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "outline: %d spare groups of %d cells, %.0f um2" $spare_groups [llength [spare_group_cells]] $spare_area]
puts [format "outline: cells after scan %.0f um2, with %.0f%% for tree and repair and the spares %.0f um2, macros %.0f um2 (%d)" \
    $cell_area [expr {100 * $tree_and_repair}] $planned_cells $macro_area [llength $macros]]
puts [format "outline: core %.2f x %.2f um = %.0f um2 at %.0f%%, aspect %.2f" \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $utilization}] [expr {$core_width / $core_height}]]

# Make the die and rows
lassign $die_margin margin_x margin_y
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the SRAMs in two columns of four, pin edges facing their lanes' channel
set sram_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set middle [expr {$core_lly + round($core_height / 2 / 0.005) * 0.005}]
set upper [expr {$middle + $sram_gap / 2}]
set lower [expr {$middle - $sram_gap / 2 - $sram_height}]
set column_y [list [expr {$core_ury - $sram_height}] $upper $lower $core_lly]
set column_orient {R0 MX R0 MX}
foreach inst $macros {
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        error "floorplan: macro [$inst getName] belongs to no lane"
    }
    set x [expr {$lane < 4 ? $core_llx : $core_urx - $sram_width}]
    set y [lindex $column_y [expr {$lane % 4}]]
    set orient [lindex $column_orient [expr {$lane % 4}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro: lane %d at %.2f %.2f %s" $lane $x $y $orient]
}

# Keep rows clear of the SRAMs
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Close the die edges behind the SRAMs to pins
set spine_west [expr {$core_llx + $sram_width + $halo_x}]
set spine_east [expr {$core_urx - $sram_width - $halo_x}]
set die_ury [expr {$core_ury + $margin_y}]
set closed {}
foreach {low high} [list $upper [expr {$upper + $sram_height}] $lower [expr {$lower + $sram_height}] \
                        [expr {$core_ury - $sram_height}] $die_ury 0 [expr {$core_lly + $sram_height}]] {
    foreach edge {left right} {
        lappend closed -exclude [format "%s:%.2f-%.2f" $edge [expr {max(0, $low - $halo_y)}] [expr {min($die_ury, $high + $halo_y)}]]
    }
}

# Place the pins by side, with clk_core at the north centre where its tree enters
set north_span [format "top:%.2f-%.2f" $spine_west $spine_east]
set south_span [format "bottom:%.2f-%.2f" $spine_west $spine_east]
set_io_pin_constraint -pin_names [get_ports {s_pix_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {m_score_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {cfg_* clk_cfg rst_core_n rst_cfg_n}] -region $north_span
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region $south_span
place_pin -pin_name clk_core -layer [lindex $pin_layers 1] \
    -location [list [expr {($core_llx + $core_urx) / 2}] $die_ury] -force_to_die_boundary
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 20 {*}$closed

save_stage 1_floorplan
