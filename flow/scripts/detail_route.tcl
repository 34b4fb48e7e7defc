# Mastic-ILV detailed routing

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 5_1_global_route_shift]
read_libraries SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -droute_end_iter $route_iterations -output_drc $flow_dir/5_route.drc.rpt -verbose 1

write_db [stage_db 5_route]
