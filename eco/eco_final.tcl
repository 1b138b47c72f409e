# Final database of the ECO

source flow/load.tcl
set eco $::env(ECO_DIR)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $eco/3_eco.def
set block [ord::get_db_block]

# Check the antenna rule on the spliced routes; a diode would change the base layers
set violations [check_antennas]
puts "eco final: check_antennas found $violations nets in violation"

# Write the database, the DEF and the netlist without fill
file mkdir $eco/final
write_db $eco/final/colonsay_had.odb
write_def $eco/final/colonsay_had.def
write_verilog -remove_cells $fill_cells $eco/final/colonsay_had.v
puts "eco final: wrote $eco/final/colonsay_had.odb, .def and .v"
if {$violations} { error "eco final: $violations antenna violations" }
