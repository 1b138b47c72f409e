# Floorplan fault: a flipped SRAM, a pixel pin behind a macro, a scan enable buffer over its fanout and a cut chain

# Turn lane 1's SRAM so that its pins face away from its channel
set sram [[ord::get_db_block] findInst {g_lane\[1\].u_lane.u_sram.u_macro}]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

# Move s_pix_tvalid to the height of the middle SRAMs
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name s_pix_tvalid -layer Metal3 -location [list 0 [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]] -force_to_die_boundary

# Hang the scan enables of one leaf of the scan enable tree on another, so that its buffer drives about sixteen
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    dict set leaves [$net getName] $net
    if {[dict size $leaves] == 2} break
}
lassign [dict values $leaves] kept moved
$kept setDoNotTouch 0
$moved setDoNotTouch 0
foreach iterm [$moved getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $kept
}

# Cut chain 2 inside its first inverter pair, or at its middle cell's scan input where it has none
set cells [dict get [trace_chain 2] cells]
set cut [[lindex $cells [expr {[llength $cells] / 2}]] findITerm SCD]
foreach inst $cells {
    set path [lindex [scan_link [[$inst findITerm Q] getNet]] 0 2]
    set inverters [lmap cell $path { if {![string match sg13g2_inv* [[$cell getMaster] getName]]} continue; set cell }]
    if {[llength $inverters] >= 2} {
        set cut [[lindex $inverters 1] findITerm A]
        break
    }
}
puts "floorplan fault: cutting chain 2 at [[$cut getInst] getName]/[[$cut getMTerm] getName]"
$cut disconnect
