# Floorplan fault: a flipped SRAM and a pixel pin behind a macro

# Turn lane 1's SRAM so that its pins face away from its channel
set sram [[ord::get_db_block] findInst {g_lane\[1\].u_lane.u_sram.u_macro}]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

# Move s_pix_tvalid to the height of the middle SRAMs
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name s_pix_tvalid -layer Metal3 -location [list 0 [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]] -force_to_die_boundary
