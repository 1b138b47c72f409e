# Threshold refusal and identifier on spare cells

source flow/load.tcl
set eco $::env(ECO_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the nets that the function search found and the layers of each
set found [open $eco/nets.txt]
while {[gets $found line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        function { dict set functions [lindex $words 1] [list [lindex $words 2] [lindex $words 3]] }
        data { dict lappend data [lindex $words 1]:[lindex $words 2] [lindex $words 3] }
        register { dict set registers [lindex $words 1] [lindex $words 2] }
    }
}
close $found
set listed [open $eco/layers.txt]
while {[gets $listed line] >= 0} { dict set layers [lindex $line 0] [lrange $line 2 end] }
close $listed

proc function_net {name} {
    global functions block
    if {![dict exists $functions $name] || [lindex [dict get $functions $name] 0] ne "true"} {
        error "eco edit: no net computes $name"
    }
    return [$block findNet [lindex [dict get $functions $name] 1]]
}

# Take a data bit from the net of it with no frozen wire, else from the one nearest the register port
proc data_net {key} {
    global data layers frozen_layers block
    if {![dict exists $data $key]} { error "eco edit: no net gives cfg_wdata as $key" }
    set best ""
    foreach name [dict get $data $key] {
        set frozen [llength [lmap layer [dict get $layers $name] { if {$layer ni $frozen_layers} continue; set layer }]]
        if {$best eq "" || $frozen < [lindex $best 1]} { set best [list $name $frozen] }
    }
    return [$block findNet [lindex $best 0]]
}

set frozen_layers $::env(ECO_FROZEN)
set in_range [function_net value_in_range]
set threshold_address [function_net address_threshold]
set read_id [function_net read_id]
set low_zero [data_net zero:0,1,2]
foreach bit {3 4 5 6 7} { set data_bit($bit) [data_net nonzero:$bit] }
foreach name {u_config.cfg_rdata[0] u_config.cfg_rdata[1]} {
    if {![dict exists $registers $name]} { error "eco edit: no data net of $name" }
}
set read_data(0) [$block findNet [dict get $registers u_config.cfg_rdata\[0\]]]
set read_data(1) [$block findNet [dict get $registers u_config.cfg_rdata\[1\]]]

# Find the spare group nearest the logic that the change touches, with every cell it needs unused
set needed {nor2_1 3 nand2_1 2 inv_1 2 a21oi_1 1 mux2_1 2}
set xs {}
set ys {}
foreach net [list $in_range $threshold_address $read_id $read_data(0) $read_data(1)] {
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
set best ""
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(.+)_tielo_0\$" [$inst getName] -> group]} continue
    set usable 1
    foreach {kind count} $needed {
        for {set index 0} {$index < $count} {incr index} {
            set spare [$block findInst ${spare_prefix}${group}_${kind}_$index]
            if {$spare eq "NULL"} { set usable 0; continue }
            foreach iterm [$spare getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set usable 0 }
            }
        }
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]
    if {$usable && ($best eq "" || $distance < [lindex $best 1])} { set best [list $group $distance] }
}
if {$best eq ""} { error "eco edit: no spare group has the cells the change needs" }
lassign $best group distance
puts [format "eco edit: spare group %s, %.1f um from the register port logic at %.1f %.1f" $group $distance \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

# Record every net whose pins change, and free the spares and their ties for editing
set touched {}
set used {}
proc spare {kind index} {
    global block spare_prefix group used
    set inst [$block findInst ${spare_prefix}${group}_${kind}_$index]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    lappend used [$inst getName]
    return $inst
}

proc attach {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict lappend touched [$old getName] lost [$inst getName]/$pin
    }
    $iterm connect $net
    dict lappend touched [$net getName] gained [$inst getName]/$pin
}

proc output_net {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm $pin] connect $net
    dict lappend ::touched $name new [$inst getName]/$pin
    return $net
}

proc says {inst text} { puts "eco edit: [$inst getName] computes $text" }

# Test THRESHOLD's data bits 7:0 for zero, from the register port's own test of bits 2:0
set cell [spare nor2_1 0]
attach $cell A $data_bit(3)
attach $cell B $data_bit(4)
set zero_34 [output_net $cell Y eco_data_34_zero]
says $cell "cfg_wdata bits 3 and 4 both 0"
set cell [spare nor2_1 1]
attach $cell A $data_bit(5)
attach $cell B $data_bit(6)
set zero_56 [output_net $cell Y eco_data_56_zero]
says $cell "cfg_wdata bits 5 and 6 both 0"
set cell [spare nand2_1 0]
attach $cell A $zero_34
attach $cell B $zero_56
set nonzero_3456 [output_net $cell Y eco_data_3456_nonzero]
says $cell "one of cfg_wdata bits 3 to 6 set"
set cell [spare nor2_1 2]
attach $cell A $data_bit(7)
attach $cell B $nonzero_3456
set zero_37 [output_net $cell Y eco_data_37_zero]
says $cell "cfg_wdata bits 3 to 7 all 0"
set cell [spare nand2_1 1]
attach $cell A $zero_37
attach $cell B $low_zero
set nonzero [output_net $cell Y eco_threshold_data_nonzero]
says $cell "one of cfg_wdata bits 7 to 0 set, with [$low_zero getName] (bits 2 to 0 all 0)"
set cell [spare inv_1 0]
attach $cell A $nonzero
set zero [output_net $cell Y eco_threshold_data_zero]
says $cell "cfg_wdata bits 7 to 0 all 0"

# Refuse a THRESHOLD write of 0 as a value out of range, ahead of every reader of the range test
set readers [lmap iterm [$in_range getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
set cell [spare inv_1 1]
attach $cell A $in_range
set out_of_range [output_net $cell Y eco_value_out_of_range]
says $cell "not [$in_range getName] (the value is out of range)"
set cell [spare a21oi_1 0]
set refused [output_net $cell Y eco_value_in_range]
attach $cell A1 $threshold_address
attach $cell A2 $zero
attach $cell B1 $out_of_range
foreach iterm $readers { attach [$iterm getInst] [[$iterm getMTerm] getName] $refused }
says $cell "the value in range and not a THRESHOLD write of 0, for [llength $readers] readers of [$in_range getName]"

# Read ID as 0x48414402: bit 0 cleared and bit 1 set in a read of ID
foreach bit {0 1} {
    set flop [lindex [lmap iterm [$read_data($bit) getITerms] {
        if {[[$iterm getMTerm] getName] ne "D" || ![$iterm isInputSignal]} continue; set iterm }] 0]
    set cell [spare mux2_1 $bit]
    attach $cell A0 $read_data($bit)
    attach $cell S $read_id
    if {$bit == 1} {
        attach $cell A1 [$block findNet ${spare_prefix}${group}_high_0]
    }
    attach [$flop getInst] D [output_net $cell X eco_read_data_$bit]
    says $cell "cfg_rdata bit $bit, [expr {$bit ? "set" : "cleared"}] in a read of ID ([$read_id getName])"
}

# Keep every net within the library's fanout of 8: where the new pins take a net past it, the group's buffer takes
# the new pins and the old pins nearest it
set fanout_limit 8
set buffered ""
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] <= $fanout_limit} continue
    if {$buffered ne ""} { error "eco edit: $name and $buffered both pass a fanout of $fanout_limit, and the group has one buffer" }
    set buffered $name
    set cell [spare buf_4 0]
    lassign [$cell getLocation] bx by
    set gained [lmap {what pin} [dict get $touched $name] { if {$what ne "gained"} continue; set pin }]
    set new {}
    set old {}
    foreach iterm $loads {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] found x y
        if {$pin in $gained} { lappend new $iterm } else { lappend old [list $iterm [expr {hypot($x - $bx, $y - $by)}]] }
    }
    set moved $new
    foreach entry [lsort -real -index 1 $old] {
        if {[llength $loads] - [llength $moved] + 1 <= $fanout_limit} break
        lappend moved [lindex $entry 0]
    }
    set out [output_net $cell X eco_buffered_0]
    foreach iterm $moved { attach [$iterm getInst] [[$iterm getMTerm] getName] $out }
    attach $cell A $net
    says $cell "a copy of $name for [llength $moved] of its [llength $loads] readers, within the fanout of $fanout_limit"
}

# Hold the ties of the group again, and write the edited database and what it touched
foreach net [$block getNets] {
    if {[string match ${spare_prefix}${group}_* [$net getName]]} { $net setDoNotTouch 1 }
}
set report [open $eco/touched.txt w]
dict for {name changes} $touched { puts $report "$name $changes" }
close $report
set report [open $eco/spares_used.txt w]
foreach name $used { puts $report $name }
close $report
puts "eco edit: [llength $used] spares used, [dict size $touched] nets touched, no cell added, removed, moved or resized"
write_db $eco/1_edit.odb
write_def $eco/1_edit.def
