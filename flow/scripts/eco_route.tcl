# Mastic-ILV ECO rst_fab: detailed routing of the changed nets
# The router starts from the start database's wires; only the nets whose wires the
# edit step destroyed have none.

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db eco_2_edit]
read_libraries SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# pins without an access point
# On the routed start database the router stopped half way with DRT-1231 on a pin
# that the edit had not touched (u_migctl/list_frame[743]/SE of the backend-18 copy,
# whose neighbours are all start cells). Pin access runs first here, and each net
# with such a pin loses its wire, as for a changed net; the router then takes the
# access points from the database.
pin_access
set unreached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$iterm getPrefAccessPoints]]} continue
    puts "eco_route: [$iterm getName] has no access point"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unreached
    }
  }
}
puts "eco_route: $unreached nets without wires for pins that the router cannot reach"

detailed_route -no_pin_access -droute_end_iter $route_iterations -output_drc $flow_dir/eco_3_route.drc.rpt -verbose 1

write_db [stage_db eco_3_route]
