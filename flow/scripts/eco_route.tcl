# Mastic-ILV ECO rst_fab: detailed routing of the changed nets
# The router starts from the start database's wires; only the nets whose wires the
# edit step destroyed have none.

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db eco_2_edit]
read_libraries SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# pins that stopped the router
# The router stops with DRT-1231 on a pin without an access point, which can be a pin
# that the edit did not touch (u_migctl/list_frame[743]/SE on the backend-18 copy,
# among start cells only, in two runs). Its net loses its wire and is routed anew,
# which the recipe does after each such stop.
set unreached_file $flow_dir/eco_3_route.unreached.txt
if {[file exists $unreached_file]} {
  set file [open $unreached_file]
  while {[gets $file name] >= 0} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route: no pin $name" }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco_route: [$net getName] routed anew for $name"
  }
  close $file
}

detailed_route -droute_end_iter $route_iterations -output_drc $flow_dir/eco_3_route.drc.rpt -verbose 1

write_db [stage_db eco_3_route]
