# Routing of the changed nets alone, every other wire held

source flow/load.tcl
set eco $::env(ECO_DIR)
set frozen $::env(ECO_FROZEN)
set branch_layers {Metal2 Metal3}
read_db $eco/1_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Give the layers that a net's wires and vias use
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
        if {$op == 7} {
            foreach box [[$decoder getTechVia] getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        } elseif {$op == 6} {
            foreach box [[$decoder getVia] getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        } elseif {$op in {0 1 2}} {
            dict set layers [[$decoder getLayer] getName] 1
        }
    }
    dict keys $layers
}

# Copy a net's wires into special wiring, which the router keeps as it is, and take the net off its list unless asked
proc hold {net {listed 0} {skip {}}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            if {[list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $skip} continue
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != 12} {
            if {$op == 7} {
                lassign [$decoder getPoint] x y
                odb::dbSBox_create $special [$decoder getTechVia] $x $y NONE
            } elseif {$op == 6} {
                lassign [$decoder getPoint] x y
                odb::dbSBox_create $special [$decoder getVia] $x $y NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    if {!$listed} { $net setSpecial }
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list $x $y
}

proc find_iterm {name} {
    set at [string last / $name]
    [[ord::get_db_block] findInst [string range $name 0 $at-1]] findITerm [string range $name $at+1 end]
}

# Sort the touched nets: a net that lost a pin is routed again whole, which no wire on a frozen layer may stop;
# a net that only gained pins keeps its wiring, and a branch joins the new pins to its nearest old pin
set plan [open $eco/route_plan.txt w]
set routed {}
set branches {}
set touched [open $eco/touched.txt]
while {[gets $touched line] >= 0} {
    set name [lindex $line 0]
    set changes [lrange $line 1 end]
    set net [$block findNet $name]
    set layers [wire_layers $net]
    set on_frozen [lmap layer $layers { if {$layer ni $frozen} continue; set layer }]
    if {[dict exists $changes new]} {
        set kind new
    } elseif {[dict exists $changes lost]} {
        if {[llength $on_frozen]} { error "eco route: $name loses a pin but has wires on frozen layers $on_frozen" }
        set kind reroute
    } else {
        set kind branch
    }
    if {$kind eq "branch"} {
        set gained [lmap {what pin} $changes { if {$what ne "gained"} continue; set pin }]
        set xs 0
        set ys 0
        foreach pin $gained {
            lassign [pin_place [find_iterm $pin]] x y
            incr xs $x
            incr ys $y
        }
        set xs [expr {$xs / [llength $gained]}]
        set ys [expr {$ys / [llength $gained]}]
        set junction ""
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $branch_layers} continue
            set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            if {$length < $dbu} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set distance [expr {hypot($x - $xs, $y - $ys)}]
            if {$junction eq "" || $distance < [lindex $junction 1]} {
                set junction [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $distance]
            }
        }
        if {$junction eq ""} { error "eco route: $name has no wire segment on [join $branch_layers { }] to branch from" }
        set junction [lindex $junction 0]
        dict set branches $name [list $gained $junction]
        puts $plan "$name branch [join $layers { }] junction [join $junction { }]"
        puts "eco route: $name keeps its wires ([join $layers { }]); a branch joins [llength $gained] new pins to its\
            [lindex $junction 0] wire at [format {%.2f %.2f} [expr {[lindex $junction 1] / double($dbu)}] [expr {[lindex $junction 2] / double($dbu)}]]"
    } else {
        lappend routed $name
        puts $plan "$name $kind [join $layers { }]"
        puts "eco route: $name is routed [expr {$kind eq "new" ? "new" : "again, its wires on [join $layers { }] removed"}]"
    }
}
close $touched
close $plan

set taken_off {}

# Hold each branch's net's wires but one segment, leave the net only its new pins, and make that segment a pin of
# it, so that the router routes just the branch and ends it on the old wire
dict for {name branch} $branches {
    lassign $branch gained junction
    set net [$block findNet $name]
    $net setDoNotTouch 0
    hold $net 1 $junction
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $gained} continue
        [$iterm getInst] setDoNotTouch 0
        set box [$iterm getBBox]
        lappend taken_off [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $iterm disconnect
    }
    foreach bterm [$net getBTerms] { $bterm disconnect }
    set bterm [odb::dbBTerm_create $net eco_junction_$name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer [lindex $junction 0]] {*}[lrange $junction 1 4]
    $bpin setPlacementStatus PLACED
    lappend routed $name
}

# Hold every other net's wires within the routing window, and take the rest off the router's list
set boxes {}
foreach name $routed {
    foreach iterm [[$block findNet $name] getITerms] { lappend boxes [pin_place $iterm] }
}
set margin [expr {round($::env(ECO_WINDOW) * $dbu)}]
set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}]
set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 0 }]] + $margin}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}]
set top [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 1 }]] + $margin}]
puts [format "eco route: window %.1f %.1f to %.1f %.1f um" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
set held 0
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x2 >= $left && $x1 <= $right && $y2 >= $bottom && $y1 <= $top} {
            hold $net
            lappend held_nets $net
            incr held
            continue
        }
    }
    $net setSpecial
}
foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco route: [llength $routed] nets to route, the wires of $held nets held"

# Route below the frozen layers
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] \
    -output_drc $eco/2_route_drc.rpt -verbose 1

# Judge the router's markers by the new wires: a branch net's old pins were taken off it here, so the held vias on
# them mark shorts and small areas that the layout does not have, where the pins are the net's again
set new_shapes {}
foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
        lappend new_shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}
set reach [expr {round(0.3 * $dbu)}]
set markers {}
set report [open $eco/2_route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {violation type: (.*)} $line -> type]} { set kind [string trim $type] }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} continue
    lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set near 0
    set artefact 0
    foreach box $taken_off {
        lassign $box left bottom right top
        if {$layer eq "Metal1" && $kind in {Short {Min Area}} && $right >= $x1 && $left <= $x2 && $top >= $y1 && $bottom <= $y2} {
            set artefact 1
        }
    }
    if {$artefact} continue
    foreach box $new_shapes {
        lassign $box other left bottom right top
        if {$other in [list $layer via] && $right + $reach >= $x1 && $left - $reach <= $x2 && $top + $reach >= $y1 && $bottom - $reach <= $y2} {
            set near 1
            break
        }
    }
    lappend markers [list $kind $layer $near [format "%.3f %.3f" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]]
}
close $report
set on_new [lmap marker $markers { if {![lindex $marker 2]} continue; set marker }]
puts "eco route: [llength $markers] router markers away from the pins taken off the branches' nets, [llength $on_new] within 0.3 um of a new wire"
foreach marker $on_new { puts "eco route: marker [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 3]" }
foreach name $routed { puts "eco route: $name on [join [wire_layers [$block findNet $name]] { }]" }
# Write the routed nets, with the held copies and the branches' pins removed
foreach bterm [$block getBTerms] { if {[string match eco_junction_* [$bterm getName]]} { odb::dbBTerm_destroy $bterm } }
foreach net [concat $held_nets [lmap name [dict keys $branches] { $block findNet $name }]] {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $eco/2_route.def
if {[llength $on_new]} { error "eco route: [llength $on_new] markers at new wires" }
