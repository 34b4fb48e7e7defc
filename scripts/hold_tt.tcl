# Mastic-ILV hold at the typical corner on the extracted layout, in func and in shift
# Run from the repository's root: FLOW_DIR=build/flow THREADS=8 openroad -exit scripts/hold_tt.tcl
# STAGE picks the routed database (default 6_final) and CONSTRAINTS the folder of
# the modes' SDC files (default constraints). The parasitics are extracted once
# into STAGE.spef, and each mode is timed in an openroad session of its own.

source flow/scripts/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set spef $flow_dir/$stage.spef
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set modes {func shift}

# one mode
if {[info exists ::env(HOLD_TT_MODE)]} {
  set mode $::env(HOLD_TT_MODE)
  read_db [stage_db $stage]
  read_libraries TT
  # The SDC measures the mean clock arrival for the port budgets as it is read,
  # so the parasitics and the clock gates' case analysis come first.
  read_spef $spef

  # OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which
  # would leave every gated register untimed in shift. The gates' SE pins are held
  # at 0 instead, which leaves their clocks passing on ENA. Set after the SDC, this
  # left the gated registers out of the mean arrival, and on backend-17 moved the
  # input delays' reference 3.5 ps early (cprd_data[130] +8.3 against +11.8 ps).
  if {$mode eq "shift"} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  }
  set ::clock_tree_built 1
  read_sdc $constraints/$mode.sdc
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
  if {![llength $paths]} { error "hold_tt: $mode: no hold path" }
  set worst [get_property [lindex $paths 0] slack]
  set startpoint [get_full_name [get_property [lindex $paths 0] startpoint]]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set violations 0
  set total 0.0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr violations
      set total [expr {$total + $slack}]
    }
  }
  puts [format "MODE %s worst %.1f total %.1f violations %d" $mode $worst $total $violations]
  puts "PATH $mode from $startpoint to $endpoint"
  report_checks -path_delay min -format end -group_path_count 5
  exit 0
}

# extraction, once
if {![file exists [stage_db $stage]]} { error "hold_tt: no [stage_db $stage]" }
read_db [stage_db $stage]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} { error "hold_tt: [stage_db $stage] is not routed" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $spef

set misses 0
foreach mode $modes {
  if {[catch {exec env HOLD_TT_MODE=$mode STAGE=$stage CONSTRAINTS=$constraints openroad -threads $threads -no_splash -exit [info script] 2>@1} output]} {
    puts $output
    error "hold_tt: the $mode session failed"
  }
  if {![regexp -line {^MODE \S+ worst (\S+) total (\S+) violations (\d+)} $output -> worst total violations]} {
    puts $output
    error "hold_tt: the $mode session reported no slack"
  }
  puts [format "hold_tt: %s at TT, worst hold slack %.1f ps, total negative slack %.1f ps, %d endpoints below 0" $mode $worst $total $violations]
  if {![regexp -line {^PATH \S+ (from \S+ to \S+)$} $output -> path]} {
    puts $output
    error "hold_tt: the $mode session reported no worst path"
  }
  puts "hold_tt: $mode at TT, worst path $path"
  if {$worst < 0} {
    puts "MISS: $mode hold at TT, worst [format %.1f $worst] ps"
    incr misses
  }
}
if {$misses} {
  puts "hold_tt: $misses misses"
  exit 1
}
puts "hold_tt: hold met in every mode"
