# Spare cell report and tie check

source flow/load.tcl
source flow/scan_trace.tcl
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "6_placed"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
if {[info exists ::env(SPARE_CASE)]} { source $::env(SPARE_CASE) }
# Spares that an ECO has put to use, as a list of instance names, keep their inputs on logic
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set list [open $::env(SPARE_USED)]
    set used [split [string trim [read $list]]]
    close $list
}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Follow a clock net back through buffers to a port, or name what stops it
proc clock_source {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" } }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return [clock_source [[$inst findITerm A] getNet]] }
        return "cell [$inst getName]"
    }
    return "no driver"
}

# Bin the placed cell area, to give the density of cells in a window around a point
set bin 20.0
set window 60.0
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_fill} [$master getName]]} continue
    lassign [centre $inst] x y
    dict incr cell_area [expr {int(($x - $core_llx) / $bin)}],[expr {int(($y - $core_lly) / $bin)}] \
        [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

proc density {x y} {
    global bin window core_llx core_lly cell_area
    set half [expr {$window / 2}]
    set area 0.0
    set bins 0
    for {set i [expr {int(($x - $half - $core_llx) / $bin)}]} {$i <= int(($x + $half - $core_llx) / $bin)} {incr i} {
        for {set j [expr {int(($y - $half - $core_lly) / $bin)}]} {$j <= int(($y + $half - $core_lly) / $bin)} {incr j} {
            if {[dict exists $cell_area $i,$j]} { set area [expr {$area + [dict get $cell_area $i,$j]}] }
            incr bins
        }
    }
    expr {$area / ($bins * $bin * $bin)}
}

# Give the density at the places of another layout's groups, to compare a layout without spares
if {[info exists ::env(SPARE_PLACES)]} {
    set places [open $::env(SPARE_PLACES)]
    while {[gets $places line] >= 0} {
        lassign $line group x y
        puts [format "spare density: %-16s %7.1f %7.1f  %.2f" $group $x $y [density $x $y]]
    }
    close $places
    exit 0
}

# Collect the spare groups by the names the insertion gave them
set kinds {}
foreach cell [spare_group_cells] { dict set kinds [lindex $cell 2] [lindex $cell 0] }
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    set rest [string range $name [string length $spare_prefix] end]
    set kind ""
    dict for {cell master} $kinds {
        if {[string match *_$cell $rest] && [[$inst getMaster] getName] eq $master} { set kind $cell }
    }
    if {$kind eq ""} { error "spare report: $name matches no cell of the group's mix" }
    dict lappend groups [string range $rest 0 end-[expr {[string length $kind] + 1}]] $inst
}
if {![dict size $groups]} { error "spare report: no spare cells in $build/$stage.odb" }
puts "spare report: [dict size $groups] groups in $build/$stage.odb"

# Clock each group's flops like the insertion: a unit's by its setting, a grid group's by the nearest register
set registers [lmap inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfrbpq?_\d$} [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
    set inst
}]
proc expected_clock {group x y} {
    global spare_unit_clocks spare_units registers
    if {[dict exists $spare_unit_clocks $group]} { return [dict get $spare_unit_clocks $group] }
    if {[regexp {^lane\d$} $group] || [dict exists $spare_units $group]} { return clk_core }
    set best 1e12
    foreach inst $registers {
        lassign [centre $inst] rx ry
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$distance < $best} { set best $distance; set nearest $inst }
    }
    string trimright [clock_of $nearest] ~
}

# Hold the count of groups and each group's mix to the plan
set faults 0
if {[dict size $groups] != $spare_groups} {
    puts "  FAIL  [dict size $groups] spare groups, the plan has $spare_groups"
    incr faults
}
dict for {group insts} $groups {
    set have [lsort [lmap inst $insts { [$inst getMaster] getName }]]
    set want [lsort [lmap cell [spare_group_cells] { lindex $cell 0 }]]
    if {$have ne $want} {
        puts "  FAIL  group $group holds [llength $have] cells, not the mix of [llength $want]"
        incr faults
    }
}

# Judge each spare's pins: inputs on a tie of its own group at the level the plan gives, outputs open, and flops
# clocked straight from the port of the domain around them
set cells 0
set report [open $build/reports/spares_[string map {/ _} $stage].rpt w]
puts $report "group                  cells  in use  x (um)     y (um)     width  height  density"
set place_file [open $build/reports/spare_places.txt w]
dict for {group insts} $groups {
    set prefix $spare_prefix${group}_
    set xs {}
    set ys {}
    lassign [centre [lindex $insts 0]] x y
    set clock [expected_clock $group $x $y]
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        incr cells
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_tie} $master]} continue
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$name in $used} continue
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    puts "  FAIL  $name/$pin drives [$net getName]"
                    incr faults
                }
                continue
            }
            if {$pin eq "CLK"} {
                set source [expr {$net eq "NULL" ? "open" : [clock_source $net]}]
                if {$source ne "port $clock"} {
                    puts "  FAIL  $name/CLK from $source, not from port $clock through buffers"
                    incr faults
                }
                continue
            }
            if {$name in $used} continue
            set tie ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set tie [$other getInst] }
                }
            }
            set level [expr {$master in $spare_high_masters ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            if {$tie eq "" || ![regexp {^sg13g2_tie} [[$tie getMaster] getName]] || ![string match $prefix* [$tie getName]]} {
                puts "  FAIL  $name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a tie of $group"
                incr faults
            } elseif {[[$tie getMaster] getName] ne $level} {
                puts "  FAIL  $name/$pin on [[$tie getMaster] getName] [$tie getName], not on a $level"
                incr faults
            }
        }
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    dict set places $group [list $x $y]
    set in_use [llength [lmap inst $insts { if {[$inst getName] ni $used} continue; set inst }]]
    puts $report [format "%-22s %5d  %6d  %9.1f  %9.1f  %5.1f  %6.1f  %.2f" $group [llength $insts] $in_use $x $y \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
        [density $x $y]]
    puts $place_file "$group $x $y"
}
close $place_file
puts "spare report: $cells spare cells, [llength $used] in use"

# Measure each lane and spine unit from its named cells' centroid to the nearest group, with the spare types near it
set units [concat [lmap lane {0 1 2 3 4 5 6 7} { list lane$lane "^g_lane\\\[$lane\\\]\\.u_lane\\." }] $spare_units]
set units [concat {*}$units]
foreach {unit pattern} $units {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [plain_name $inst]]} continue
        lassign [centre $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
    }
    if {!$count} { error "spare report: no cell of $unit found" }
    set cx [expr {$xs / $count}]
    set cy [expr {$ys / $count}]
    set nearest ""
    set best 1e12
    dict for {group place} $places {
        set distance [expr {hypot([lindex $place 0] - $cx, [lindex $place 1] - $cy)}]
        if {$distance < $best} { set best $distance; set nearest $group }
    }
    set near {}
    foreach inst [$block getInsts] {
        if {![string match $spare_prefix* [$inst getName]] || [$inst getName] in $used} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_tie} $master]} continue
        lassign [centre $inst] x y
        if {hypot($x - $cx, $y - $cy) <= 150.0} { dict incr near [string map {sg13g2_ {}} $master] }
    }
    set types [join [lmap {master number} [lsort -stride 2 $near] { set text "$number $master" }] ", "]
    set line [format "%-14s %5d cells at %7.1f %7.1f, nearest group %-14s %6.1f um, within 150 um: %s" \
        $unit $count $cx $cy $nearest $best [expr {$types eq "" ? "none" : $types}]]
    puts $report $line
    puts "spare report: $line"
    if {$best > 150.0} {
        puts "  FAIL  $unit has no spare group within 150 um"
        incr faults
    }
}
close $report

if {$faults} {
    puts "spare report: FAIL, $faults findings"
    exit 1
}
puts "spare report: PASS, [dict size $groups] groups of the planned mix, every spare input on its group's tie at its level, every spare flop clocked from its domain's port and every unit within 150 um of a group"
