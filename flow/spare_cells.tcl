# Spare cells

source flow/scan_trace.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Find the registers of each lane and spine unit by name
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfrbpq?_\d$} [[$inst getMaster] getName]]} continue
    lappend registers $inst
    set name [plain_name $inst]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} {
        dict lappend members lane$lane $inst
        continue
    }
    foreach {unit pattern} $spare_units {
        if {[regexp $pattern $name]} {
            dict lappend members $unit $inst
            break
        }
    }
}

# Put a group at the register centroid of each lane and unit
set groups {}
set units [concat [lmap lane {0 1 2 3 4 5 6 7} { set lane lane$lane }] [dict keys $spare_units]]
foreach unit $units {
    if {![dict exists $members $unit]} { error "spare cells: no register of $unit found" }
    set xs 0.0
    set ys 0.0
    foreach inst [dict get $members $unit] {
        lassign [centre $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set count [llength [dict get $members $unit]]
    set clock [expr {[dict exists $spare_unit_clocks $unit] ? [dict get $spare_unit_clocks $unit] : "clk_core"}]
    lappend groups [list $unit [expr {$xs / $count}] [expr {$ys / $count}] $clock]
    puts [format "spare cells: %s centroid of %d registers at %.1f %.1f" $unit $count [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Bin the cell area to judge the room around each grid point
set bin 20.0
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_llx core_lly core_urx core_ury
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        continue
    }
    lassign [centre $inst] x y
    set key [expr {int(($x - $core_llx) / $bin)}],[expr {int(($y - $core_lly) / $bin)}]
    dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

# Tell the density of cells in a window, or 1 where the window meets an SRAM or its halo or leaves the core
proc window_density {x y} {
    global spare_grid_window macro_halo macros bin core_box cell_area
    lassign $core_box llx lly urx ury
    set half [expr {$spare_grid_window / 2}]
    if {$x - $half < $llx || $x + $half > $urx || $y - $half < $lly || $y + $half > $ury} { return 1.0 }
    lassign $macro_halo halo_x halo_y
    foreach box $macros {
        lassign $box left bottom right top
        if {$x + $half > $left - $halo_x && $x - $half < $right + $halo_x && $y + $half > $bottom - $halo_y && $y - $half < $top + $halo_y} {
            return 1.0
        }
    }
    set area 0.0
    for {set i [expr {int(($x - $half - $llx) / $bin)}]} {$i <= int(($x + $half - $llx) / $bin)} {incr i} {
        for {set j [expr {int(($y - $half - $lly) / $bin)}]} {$j <= int(($y + $half - $lly) / $bin)} {incr j} {
            if {[dict exists $cell_area $i,$j]} { set area [expr {$area + [dict get $cell_area $i,$j]}] }
        }
    }
    set span [expr {(int(($x + $half - $llx) / $bin) - int(($x - $half - $llx) / $bin) + 1) * $bin}]
    set span_y [expr {(int(($y + $half - $lly) / $bin) - int(($y - $half - $lly) / $bin) + 1) * $bin}]
    expr {$area / ($span * $span_y)}
}

# Find in each tile of the grid the point clear of the unit groups whose density lies nearest the core's mean
# Emptier points serve little logic, and fuller ones push the most cells aside when the group is legalized.
# Tiles with only empty stretches of the channels, at the die's edges, get none.
set total 0.0
dict for {key area} $cell_area { set total [expr {$total + $area}] }
set free [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
foreach box $macros {
    lassign $box left bottom right top
    set free [expr {$free - ($right - $left) * ($top - $bottom)}]
}
set mean_density [expr {$total / $free}]
set candidates {}
set step [expr {$spare_grid_pitch / 10}]
for {set tile_x $core_llx} {$tile_x < $core_urx} {set tile_x [expr {$tile_x + $spare_grid_pitch}]} {
    for {set tile_y $core_lly} {$tile_y < $core_ury} {set tile_y [expr {$tile_y + $spare_grid_pitch}]} {
        set best ""
        for {set x [expr {$tile_x + $step / 2}]} {$x < min($tile_x + $spare_grid_pitch, $core_urx)} {set x [expr {$x + $step}]} {
            for {set y [expr {$tile_y + $step / 2}]} {$y < min($tile_y + $spare_grid_pitch, $core_ury)} {set y [expr {$y + $step}]} {
                set density [window_density $x $y]
                if {$density > $spare_grid_density || $density < $spare_grid_least} continue
                set clear 1
                foreach group $groups {
                    lassign $group unit gx gy
                    if {hypot($x - $gx, $y - $gy) < $spare_grid_clearance} { set clear 0 }
                }
                set offset [expr {abs($density - $mean_density)}]
                if {$clear && ($best eq "" || $offset < [lindex $best 3])} { set best [list $x $y $density $offset] }
            }
        }
        if {$best ne ""} { lappend candidates $best }
    }
}
set wanted [expr {$spare_groups - [llength $groups]}]
puts [format "spare cells: %d tiles of %.0f um with densities from %.2f to %.2f for %d groups, mean density %.2f" \
    [llength $candidates] $spare_grid_pitch $spare_grid_least $spare_grid_density $wanted $mean_density]
set chosen {}
foreach point [lsort -real -index 3 $candidates] {
    if {[llength $chosen] == $wanted} break

    # Keep grid groups apart, since neighbouring tiles can pick points at their common edge
    lassign $point x y density
    set clear 1
    foreach other $chosen { if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < $spare_grid_clearance} { set clear 0 } }
    if {$clear} { lappend chosen $point }
}
foreach point $chosen {
    lassign $point x y density

    # Clock the grid group's flops like the nearest register
    set nearest ""
    set best 1e12
    foreach inst $registers {
        lassign [centre $inst] rx ry
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$distance < $best} { set best $distance; set nearest $inst }
    }
    set clock [string trimright [clock_of $nearest] ~]
    set column [expr {int(($x - $core_llx) / $spare_grid_pitch)}]
    set row [expr {int(($y - $core_lly) / $spare_grid_pitch)}]
    lappend groups [list grid_${column}_$row $x $y $clock]
    puts [format "spare cells: grid_%d_%d at %.1f %.1f, density %.2f, clock %s" $column $row $x $y $density $clock]
}

# Make a group: gates and flops with every input on a tie net of the group, flops clocked from the port's net
set plan [spare_group_cells]
set row_height [expr {[[$db findMaster sg13g2_inv_1] getHeight]}]
set site_width [expr {round(0.48 * $dbu)}]
set made 0
foreach group $groups {
    lassign $group unit x y clock
    set prefix $spare_prefix$unit
    set clock_net [port_net $clock]
    set ties {low {} high {}}
    set insts {}
    foreach cell $plan {
        lassign $cell master kind name
        if {$kind ne "tie"} continue
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        set net [odb::dbNet_create $block ${prefix}_[expr {$master eq "sg13g2_tiehi" ? "high" : "low"}]_[lindex [split $name _] end]]
        [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
        dict lappend ties [expr {$master eq "sg13g2_tiehi" ? "high" : "low"}] [list $net 0]
        lappend insts $inst
    }
    foreach cell $plan {
        lassign $cell master kind name
        if {$kind eq "tie"} continue
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        set level [expr {$master in $spare_high_masters ? "high" : "low"}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
                continue
            }

            # Take the first tie net of the level with room
            set slots [dict get $ties $level]
            set at 0
            while {$at < [llength $slots] && [lindex $slots $at 1] >= $spare_tie_fanout} { incr at }
            if {$at == [llength $slots]} { error "spare cells: $prefix has no tie-$level room for [$inst getName]" }
            lassign [lindex $slots $at] net used
            $iterm connect $net
            lset slots $at 1 [expr {$used + 1}]
            dict set ties $level $slots
        }
        if {$master ne "sg13g2_sdfrbp_1"} { $inst setDoNotTouch 1 }
        lappend insts $inst
    }

    # Keep repair off the ties and their nets once every input is on them
    foreach inst $insts { if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} { $inst setDoNotTouch 1 } }
    foreach level {low high} { foreach slot [dict get $ties $level] { [lindex $slot 0] setDoNotTouch 1 } }

    # Lay the group out in rows of about 40 um around its point, for the legalizer to settle
    set left [expr {round(($x - 20.0) * $dbu)}]
    set cursor $left
    set line [expr {round($y * $dbu) - $row_height}]
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $left + round(40.0 * $dbu)} {
            set cursor $left
            set line [expr {$line + $row_height}]
        }
        $inst setLocation [expr {$cursor / $site_width * $site_width}] $line
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width + $site_width}]
    }
    incr made [llength $insts]
}
puts "spare cells: [llength $groups] groups, $made cells ([llength $plan] a group)"
