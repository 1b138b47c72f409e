# Netlist for the equivalence check

source flow/load.tcl
read_db $build/6_placed.odb

# Remove the scan outputs, which the reference lacks; their drivers are left unread
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog $::env(EQ_NETLIST)
