# Final database and netlist

source flow/load.tcl
read_db $build/10_eco.odb
file mkdir $build/final

# Write the database, the DEF and the netlist without fill
write_db $build/final/colonsay_had.odb
write_def $build/final/colonsay_had.def
write_verilog -remove_cells $fill_cells $build/final/colonsay_had.v
puts "final: wrote $build/final/colonsay_had.odb, .def and .v"
