# Mastic-ILV global routing, M2 to M7, around the M7 reservation, with repair on its parasitics

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

read_db [stage_db 4_cts]
read_corners $repair_corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# constants
# Synthesis left 13 tie cells, one of them driving 66 loads: signoff read 0.42 ns of
# slew at their pins on the routed layout (limit 0.32). Each load gets a tie cell of
# its own beside it, as the stock flow does at the floorplan.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] && [lsearch -exact $tie_masters $master] < 0} { lappend tie_masters $master }
}
foreach master $tie_masters {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { repair_tie_fanout -separation 0.5 $master/[$mterm getName] }
  }
}
detailed_placement
check_placement -verbose

# routes
# The reserved M7 tracks are obstructions in the database, so the router's M7
# capacity is already two thirds of its tracks. Over the macros only M5 to M7 are
# free, and nets that cross the remap tables were sent around their ends while the
# upper layers stood a quarter empty, so those layers are derated less.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $flow_dir/5_1_global_route.congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# The port budgets count from the mean clock arrival that the SDC measures when it
# is read, so it is read again on the routes' parasitics.
read_sdc constraints/func.sdc
slack_summary global_route "routed"

# early leaves padded on the routes
# The trees are balanced on placement estimates, which make the long trunks of the
# register trees slower than they route. On backend-11's extracted layout the free
# registers' leaves came out well ahead of the gated branches (the tracker's leaves
# at 224 ps against 297 ps at the lanes' gated registers that feed them, SS), which
# set the clk_fab skew and the worst setup path. Each leaf whose registers arrive
# early on average, on the global routes, gets delay buffers ahead of its driver.
proc register_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins [sta::find_pin [$iterm getName]]
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
set dbu [$block getDbUnitsPerMicron]
set targets [dict create]
foreach clock {clk_fab clk_mc} root $clock_roots {
  dict set targets $root [mean_arrival [all_registers -clock $clock -clock_pins]]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set pins [register_sinks $net]
  if {![llength $pins]} continue
  set deficit [expr {[dict get $targets [clock_root $net]] - [mean_arrival $pins]}]
  set count [expr {min(3, int(floor($deficit / $clock_pad_estimate_ps + 0.3)))}]
  if {$count > 0} { lappend leaves [list [$driver getInst] $count] }
}
set leaf_pads 0
foreach leaf $leaves {
  lassign $leaf inst count
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_pad_buffer -net [[$input getNet] getName] -load_pins [sta::find_pin [$input getName]] \
      -buffer_name clkpad_leaf_[incr leaf_pads] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    [$input getNet] setSigType CLOCK
  }
}
puts [format "global_route: %d delay buffers ahead of %d early leaves (means clk_fab %.1f ps, clk_mc %.1f ps)" \
  $leaf_pads [llength $leaves] [dict get $targets fab_clk] [dict get $targets mc_clk]]

# electrical repair
# As in the stock flow, the repairs run outside the incremental router, which
# stopped with GRT-0229 on a wrapped usage count when setup repair ran inside it.
# Only the legalizer's moves are rerouted incrementally.
set_dont_use $dont_use_cells
# Slews on the routed layout came out up to a third above the estimate on global
# routes (346 pins over 0.32 ns at SS in signoff after the release run's detailed
# route, none here), so electrical repair keeps a margin.
# Case analysis holds test_mode and scan_en constant, and the timer gives a constant
# net no slew, so repair passed over the test_mode wire into the clk_mc clock mux
# (0.38 ns at SS in signoff, backend-5). The limits hold in every mode, so the
# repair runs with both free.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_global_route.congestion_design.rpt
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
slack_summary global_route "after electrical repair"

# setup, then hold on the delay cells
repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp
# Electrical repair again on what setup repair changed, ahead of hold repair,
# which it would otherwise undo by sizing the slow delay cells up.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The macros' inputs lost up to 18 ps of hold at FF from here to the routed and
# extracted layout in backend-18 (the copy buffers' wd_in, against about 10 ps at
# flops), and its ECO, which only swaps flavours, left wd_in[2] at -1.9 ps. Their
# clock pins therefore carry 12 ps more hold uncertainty while hold is repaired.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock == 1"]
set_clock_uncertainty -hold 20 $macro_clock_pins
repair_hold global_route
unset_clock_uncertainty -hold $macro_clock_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_global_route.congestion_timing.rpt
rename_resized_hold_cells global_route
name_hold_cells global_route grt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
slack_summary global_route "after timing repair"
report_tns
report_wns

write_db [stage_db 5_1_global_route]
