# Mastic-ILV ECO on the routed database: hold cells at the endpoints still short on the
# extracted layout, one mode a run (MODE=func, then MODE=shift), and their wires routed

source [file join [file dirname [info script]] settings.tcl]

set mode $::env(MODE)
set source_stage [dict get {func 5_route shift 5_2_eco_func} $mode]
set stage [dict get {func 5_2_eco_func shift 5_3_eco} $mode]

read_db [stage_db $source_stage]
read_corners $repair_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the
# gates' SE pins are held at 0 in shift, which leaves their clocks passing on ENA.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}

# parasitics of the routed layout at both corners
set spef $flow_dir/$source_stage.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
foreach corner $repair_corners {
  read_spef -corner $corner $spef
}

# hold cells
# Each endpoint still short of hold gets one delay cell right at its pin, while its
# setup slack can take the cell's delay.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
puts "eco: $mode: [llength $endpoints] endpoints short of hold"
if {![llength $endpoints]} {
  write_db [stage_db $stage]
  exit 0
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set skipped 0
set touched {}
set index 0
foreach pin $endpoints {
  if {[get_property $pin slack_max] < $eco_setup_reserve_ps} {
    incr skipped
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  lappend touched [[$iterm getNet] getName]
  while {[$block findInst "${hold_prefix}eco_${mode}_$index"] ne "NULL"} { incr index }
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location $location -buffer_name "${hold_prefix}eco_${mode}_$index"
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
puts "eco: $mode: [llength $added] hold cells added, $skipped endpoints left for lack of setup slack"

# legal sites for the new cells only
# Every other cell is locked around the legalizer, so nothing already routed moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# new wires
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -droute_end_iter $eco_route_iterations -output_drc $flow_dir/$stage.drc.rpt -verbose 1

write_db [stage_db $stage]
