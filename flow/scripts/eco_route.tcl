# Mastic-ILV ECO rst_fab: detailed routing of the changed nets
# The router starts from the start database's wires; only the nets whose wires the
# edit step destroyed have none.

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db eco_2_edit]
read_libraries SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -droute_end_iter $route_iterations -output_drc $flow_dir/eco_3_route.drc.rpt -verbose 1

write_db [stage_db eco_3_route]
