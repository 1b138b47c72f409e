# Congestion probe on the placed design

source flow/load.tcl
open_stage 6_placed

# Route globally on the signal layers, keeping room on the crowded lower layers
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
