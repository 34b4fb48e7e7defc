# Mastic-ILV shift-mode hold repair on global-route parasitics

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

read_db [stage_db 5_1_global_route]
read_corners $repair_corners
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# clock gates pass the clock on ENA (see repair.tcl)
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
suppress_message STA 1521
set_case_analysis 0 $gate_enables

# parasitics
# The functional stage's global routes are stored in the database and are not
# made again. In backend-6 the routed trees ended the shift-mode hold
# repair of placement 15 ps short at FF, on 125 chain and crossing paths between
# the clk_mc and clk_fab trees.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc constraints/shift.sdc
slack_summary global_route_shift "before hold repair"

# hold on the delay cells
repair_hold global_route_shift
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_global_route_shift.congestion_hold.rpt
rename_resized_hold_cells global_route_shift
name_hold_cells global_route_shift grt_shift
check_placement -verbose
global_connect

estimate_parasitics -global_routing
slack_summary global_route_shift "after hold repair"

write_db [stage_db 5_1_global_route_shift]
