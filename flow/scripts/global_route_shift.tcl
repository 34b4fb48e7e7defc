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

# hold on the delay cells, off the functional ports
# This session times shift alone, where functional setup is out of sight. In a
# trial the stage put delay cells of 100 to 180 ps at SS on an AHB input that
# u_regs' registers share with their functional paths, and functional setup at SS
# fell from +0.2 to -76.6 ps. Paths from and to the functional ports are left out of
# this repair only; their shift-mode hold is mended by the ECO's shift pass, whose
# swaps keep a reserve of functional setup slack (flow/scripts/eco.tcl).
set functional_ports {req0_* req1_* cprd_* cpwr_* egr0_* egr1_* egr2_* egr3_* ahb_*}
set_false_path -hold -from [get_ports -filter "direction == input" $functional_ports]
set_false_path -hold -to [get_ports -filter "direction == output" $functional_ports]
slack_summary global_route_shift "without the functional ports"
repair_hold global_route_shift
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_global_route_shift.congestion_hold.rpt
rename_resized_hold_cells global_route_shift
name_hold_cells global_route_shift grt_shift
check_placement -verbose
global_connect

estimate_parasitics -global_routing
slack_summary global_route_shift "after hold repair, without the functional ports"

write_db [stage_db 5_1_global_route_shift]
