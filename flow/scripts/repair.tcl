# Mastic-ILV timing repair after the clock tree, one mode a run (MODE=func, then MODE=shift)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

set mode $::env(MODE)
set source_stage [dict get {func 4_2_stitch shift 4_3_repair_func} $mode]
set stage [dict get {func 4_3_repair_func shift 4_cts} $mode]
set setup_repair [expr {[info exists ::env(SETUP_REPAIR)] ? $::env(SETUP_REPAIR) : 1}]

read_db [stage_db $source_stage]
read_corners $repair_corners
set block [ord::get_db_block]

# The port budgets count from the clock arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in
# shift every gated register would go untimed. Here the gates' SE pins are held
# at 0, which leaves their clocks passing on ENA.
if {$mode eq "shift"} {
  set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  suppress_message STA 1521
  set_case_analysis 0 $gate_enables
  puts "repair: shift: [llength $gate_enables] clock gate SE pins held at 0"
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
# The port budgets count from the mean clock arrival that the SDC measures when it
# is read, so it is read again on the estimated parasitics.
read_sdc constraints/$mode.sdc

slack_summary repair "before $mode"

# electrical and setup
set_dont_use $dont_use_cells
# Electrical limits hold in every mode, so test_mode and scan_en are free here
# (a net under case analysis has no slew in the timer).
if {$mode eq "func"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
# With the RTL far from the clock, one setup pass ran for over ten minutes without
# finishing, so SETUP_REPAIR=0 skips it until the logic is close.
if {$setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
} else {
  puts "repair: $mode: setup repair skipped (SETUP_REPAIR=0)"
}

rename_resized_hold_cells repair
repair_hold repair
name_hold_cells repair $mode

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
slack_summary repair "after $mode"
report_tns
report_wns

write_db [stage_db $stage]
