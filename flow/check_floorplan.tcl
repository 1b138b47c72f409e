# Floorplan and scan check

source flow/load.tcl
source flow/scan_trace.tcl

# Read the placed database, or the later stage that FLOORPLAN_STAGE names (9_route, 10_eco, final/colonsay_had)
set stage 6_placed
if {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) ne ""} { set stage $::env(FLOORPLAN_STAGE) }
puts "check floorplan: $build/$stage.odb"
read_db $build/$stage.odb
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    puts "check floorplan: applying $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults 0

# Report one finding
proc judge {ok text} {
    if {$ok} {
        puts "  pass  $text"
    } else {
        puts "  FAIL  $text"
        incr ::faults
    }
}

# Outline and utilization
puts "check floorplan: outline"
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
judge [expr {$utilization == 0.46 && $aspect == 1.6}] "settings aim at 46% and 1.6:1 (have [expr {100 * $utilization}]% and $aspect)"
judge [expr {abs($core_width / $core_height - 1.6) < 0.02}] [format "core %.1f x %.1f um, long side east to west, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / ($dbu * $dbu)}]
judge [expr {$die_area <= 6060000}] [format "die %.2f x %.2f um = %.0f um2, within the outline limit of 6,060,000 um2" \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $die_area]
judge [expr {$tree_and_repair == 0.10}] "allowance for tree and repair of 10%, the growth measured to routing (have [expr {100 * $tree_and_repair}]%)"
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getName] ni $fill_cells} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set room [expr {$stage eq "6_placed" ? "leaves room for the tree and repair under 46%" : "lies within a point of 46% with the tree and repair"}]
judge [expr {$placed_utilization <= $utilization + 0.01 && $placed_utilization >= $utilization - 0.08}] \
    [format "utilization %.1f%% without fill (cells %.0f um2, SRAMs %.0f um2) %s" \
        [expr {100 * $placed_utilization}] $cell_area $macro_area $room]

# SRAM columns, orientation and flush edges
puts "check floorplan: SRAMs"
judge [expr {[llength $macros] == 8}] "eight SRAMs ([llength $macros])"
set middle [expr {$core_lly + round($core_height / 2 / 0.005) * 0.005}]
foreach inst $macros {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / $dbu}]
    set lly [expr {[$box yMin] / $dbu}]
    set urx [expr {[$box xMax] / $dbu}]
    set ury [expr {[$box yMax] / $dbu}]
    set row [expr {$lane % 4}]
    set flush [expr {$lane < 4 ? abs($llx - $core_llx) < 0.01 : abs($urx - $core_urx) < 0.01}]
    set want_orient [lindex {R0 MX R0 MX} $row]
    set want_y [lindex [list [expr {$core_ury - ($ury - $lly)}] [expr {$middle + $sram_gap / 2}] \
        [expr {$middle - $sram_gap / 2 - ($ury - $lly)}] $core_lly] $row]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    judge [expr {$flush && [$inst getOrient] eq $want_orient && abs($lly - $want_y) < 0.01 && $fixed}] \
        [format "lane %d SRAM %s at %.2f %.2f, flush with the %s edge, pins toward its channel" \
            $lane [$inst getOrient] $llx $lly [expr {$lane < 4 ? "west" : "east"}]]
}

# Keep-outs around the SRAMs
puts "check floorplan: keep-outs"
lassign $macro_halo halo_x halo_y
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x * $dbu && [$box xMin] < [$keep xMax] + $halo_x * $dbu &&
            [$box yMax] > [$keep yMin] - $halo_y * $dbu && [$box yMin] < [$keep yMax] + $halo_y * $dbu} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "no cell within the SRAM halos of $halo_x x $halo_y um ($intruders found)"
set blockages [llength [$block getBlockages]]
puts "  note  $blockages placement blockages"

# Pin sides
puts "check floorplan: pins"
set die [$block getDieArea]
set spine_west [expr {$core_llx + [[[lindex $macros 0] getMaster] getWidth] / $dbu}]
set spine_east [expr {$core_urx - [[[lindex $macros 0] getMaster] getWidth] / $dbu}]
set channels {}
foreach macro $macros { lappend channels [list [expr {[[$macro getBBox] yMin] / $dbu}] [expr {[[$macro getBBox] yMax] / $dbu}]] }
proc behind_sram {y} {
    foreach span $::channels { if {$y > [lindex $span 0] && $y < [lindex $span 1]} { return 1 } }
    return 0
}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name (none)"; continue }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : "south"}]
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set layers $layer 1
        continue
    }
    dict set layers $layer 1
    if {[string match s_pix_* $name]} {
        set ok [expr {$side eq "west" && ![behind_sram $y]}]
    } elseif {[string match m_score_* $name]} {
        set ok [expr {$side eq "east" && ![behind_sram $y]}]
    } elseif {[regexp {^(cfg_|clk_|rst_)} $name]} {
        set ok [expr {$side eq "north" && $x > $spine_west && $x < $spine_east}]
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set ok [expr {$side eq "south" && $x > $spine_west && $x < $spine_east}]
    } else {
        set ok 0
    }
    if {!$ok} { lappend misplaced "$name ($side [format %.1f,%.1f $x $y])" }
}
judge [expr {![llength $misplaced]}] "pixels west and scores east within the channels, register port and clocks north and test south over the spine [lrange $misplaced 0 5]"

# Layers
puts "check floorplan: layers"
set signal_pin_layers [lmap layer [dict keys $layers] { if {$layer in {TopMetal1}} continue; set layer }]
judge [expr {[llength [lmap l $signal_pin_layers { if {$l ni {Metal2 Metal3 Metal4 Metal5}} { set l } else continue }]] == 0}] "signal pins on Metal2 to Metal5 ($signal_pin_layers)"
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict set supply_layers [[$wire getTechLayer] getName] 1 }
        }
    }
}
judge [expr {[lsort [dict keys $supply_layers]] eq {Metal1 Metal5 TopMetal1}}] "grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2 ([lsort [dict keys $supply_layers]])"
judge [expr {$signal_layers eq "Metal2-Metal5"}] "signals routed on $signal_layers"
set supply_pins [lmap bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} continue; [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName }]
judge [expr {[lsort -unique $supply_pins] eq "TopMetal1"}] "supply pins on TopMetal1 ([lsort -unique $supply_pins])"

# Scan chains
puts "check floorplan: scan chains"
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_\d$} [[$inst getMaster] getName]]} continue
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spare_flops
        continue
    }
    dict set scan_flops $inst 0
}
puts "  note  $spare_flops spare flops left out of the chains"

set plain [llength [lmap inst [$block getInsts] { if {![regexp {^sg13g2_dfrbpq?_} [[$inst getMaster] getName]]} continue; set inst }]]
judge [expr {$plain == 0}] "every flop is a scan flop ($plain plain ones left)"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set trace [trace_chain $chain]
    set cells [dict get $trace cells]
    set problems [dict get $trace faults]

    # Count the flops and the clock changes that no lockup latch covers
    set count 0
    set clock ""
    set mixed 0
    set last ""
    set tail ""
    foreach inst $cells {
        if {![dict exists $scan_flops $inst]} {
            set last latch
            continue
        }
        dict incr scan_flops $inst
        incr count
        set this [clock_of $inst]
        if {$clock ne "" && $this ne $clock && $last ne "latch"} { incr mixed }
        set clock $this
        set last flop
        set tail $inst
    }
    if {$tail eq ""} {
        lappend problems "no scan flop"
    } elseif {[first_stage $tail]} {
        lappend problems "ends on a synchronizer's first stage"
    }
    if {[llength $problems] == 0 && [dict get $trace end] ne "scan_out\[$chain\]"} {
        lappend problems "reaches [dict get $trace end]"
    }
    lappend lengths $count
    set passed [dict get $trace passed]
    set latches [expr {[llength $cells] - $count}]
    set text [format "chain %d: %d flops and %d lockup latch(es) from scan_in\[%d\] to %s, through %d buffers, %d delay cells and %d inverters" \
        $chain $count $latches $chain [expr {[dict get $trace end] eq "" ? "no port" : [dict get $trace end]}] \
        [dict get $passed buf] [dict get $passed dlygate] [dict get $passed inv]]
    if {$tail ne ""} { append text ", ends on [$tail getName]" }
    append text ", $mixed clock changes without a lockup latch"
    if {[llength $problems]} { append text ", [join $problems {, }]" }
    judge [expr {$count > 0 && ![llength $problems] && !$mixed}] $text
}
set stitched [llength [lmap {inst uses} $scan_flops { if {$uses != 1} continue; set inst }]]
judge [expr {$stitched == [dict size $scan_flops]}] "each of [dict size $scan_flops] scan flops on exactly one chain ($stitched)"
judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced ($lengths)"

# Scan enable tree
set enable_loads 0
set worst_fanout 0
set bad_driver 0
foreach net [$block getNets] {
    set source [net_source $net]
    if {[lindex $source 0] ne "port" || [lindex $source 1] ne "scan_en"} continue
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    set outputs [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; set bterm }]]
    set worst_fanout [expr {max($worst_fanout, $loads + $outputs)}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE"} { incr enable_loads }
    }
}
judge [expr {$enable_loads == [dict size $scan_flops] && $worst_fanout <= 8}] "scan_en reaches $enable_loads scan enables through a buffer tree of fanout $worst_fanout at most"

# Clock gate test enables
set gates 0
set elsewhere {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    set net [[$inst findITerm SCE] getNet]
    set source [expr {$net eq "NULL" ? {const "" 0} : [net_source $net]}]
    if {$source ne {port test_mode 0}} { lappend elsewhere [$inst getName] }
}
judge [expr {$gates > 0 && ![llength $elsewhere]}] "SCE of each of $gates clock gates on test_mode ([llength $elsewhere] elsewhere [lrange $elsewhere 0 3])"

if {$faults} {
    puts "check floorplan: FAIL, $faults findings"
    exit 1
}
puts "check floorplan: PASS"
