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
# macro inputs held to 12 ps more, as in the functional stage
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock == 1"]
set_clock_uncertainty -hold 20 $macro_clock_pins
repair_hold global_route_shift
unset_clock_uncertainty -hold $macro_clock_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_global_route_shift.congestion_hold.rpt

# hold at the chain heads
# A chain's head is the flop nearest its scan_in port's buffer, which can still be
# tens of microns away, so the path is mostly wire. The global routes' estimate of
# such a wire runs well above its extraction: in backend-15, scan_in[2]'s head
# (u_migctl/list_frame[391]) read +19.5 ps of hold at FF here and -7.6 ps on the
# extracted layout (wire 42.3 ps estimated, 20.0 ps extracted), where the ECO's
# threshold swaps had nothing left to slow. These paths are held to a margin of
# their own, with a delay cell beside the head's scan input.
estimate_parasitics -global_routing
set dbu [$block getDbUnitsPerMicron]
set head_cells 0
for {set round 1} {$round <= $scan_head_rounds} {incr round} {
  set heads {}
  foreach port [get_ports scan_in*] {
    set path_end [find_timing_paths -path_delay min -corner FF -from $port -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_end]} { error "global_route_shift: no hold path from [get_full_name $port]" }
    set slack [get_property $path_end slack]
    if {$slack >= $scan_head_hold_margin} continue
    lappend heads [get_full_name [get_property $path_end endpoint]] $slack
  }
  if {![llength $heads]} break
  global_route -start_incremental
  foreach {pin_name slack} $heads {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts [format "global_route_shift: round %d, %s at %+.1f ps of hold (FF), delay cell added" $round $pin_name $slack]
    insert_buffer -buffer_cell $scan_head_cell -net [[$iterm getNet] getName] -load_pins [get_pins $pin_name] \
      -buffer_name scan_head_[incr head_cells] -location [list $x $y]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "global_route_shift: $head_cells delay cells at the chain heads"
foreach port [get_ports scan_in*] {
  set path_end [find_timing_paths -path_delay min -corner FF -from $port -group_path_count 1 -endpoint_path_count 1]
  set slack [get_property $path_end slack]
  puts [format "global_route_shift: %s head %s at %+.1f ps of hold (FF)" [get_full_name $port] \
    [get_full_name [get_property $path_end endpoint]] $slack]
  if {$slack < $scan_head_hold_margin} { error "global_route_shift: [get_full_name $port]'s head short of the margin after $scan_head_rounds rounds" }
}
rename_resized_hold_cells global_route_shift
name_hold_cells global_route_shift grt_shift
check_placement -verbose
global_connect

estimate_parasitics -global_routing
slack_summary global_route_shift "after hold repair, without the functional ports"

write_db [stage_db 5_1_global_route_shift]
