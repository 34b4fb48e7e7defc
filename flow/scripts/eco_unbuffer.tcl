# Mastic-ILV ECO on the routed database: hold cells off the setup misses left after the swaps
#
# Hold repair at global route places delay cells on estimated parasitics, and in shift
# mode with 20 ps more hold uncertainty at the macros' clock pins, without a view of
# functional setup. In backend-21 two such cells (hold_grt_shift_21 and _22, 150 ps at
# SS) stood on a path into a copy buffer's write data, which then missed setup at SS by
# 28.1 ps after the threshold swaps, while shift hold there read +61.5 ps at FF on the
# extracted layout. A hold cell on the worst path of such a miss is removed when every
# hold path through it, in both modes at SS and FF, keeps $unbuffer_hold_margin_ps
# after its delay is taken off. Removal needs new wires, so the changed nets are
# routed again.
#
# One mode a session: MODE=func finds the misses and their hold cells with their
# functional hold margins, MODE=shift adds the shift-mode margins, MODE=apply chooses,
# removes and routes globally (5_4_unbuffer_edit.odb), and MODE=route routes the
# changed nets in detail.

source [file join [file dirname [info script]] settings.tcl]

set mode $::env(MODE)
set unbuffer_hold_margin_ps 10.0
# a setup slack at SS below this is a miss, as in the threshold swaps (ps)
set unbuffer_miss_ps 5.0
# setup that a miss must reach after removal (ps)
set unbuffer_setup_target_ps 10.0
set func_file $flow_dir/5_4_unbuffer.func.txt
set shift_file $flow_dir/5_4_unbuffer.shift.txt
set removed_file $flow_dir/5_4_unbuffer.removed.txt
set unreached_file $flow_dir/5_4_unbuffer.unreached.txt

proc hold_cell {inst_name} {
  global hold_prefix
  set cell [get_cells $inst_name]
  return [expr {[string match $hold_prefix* $inst_name] && [string match HB* [get_property [get_property $cell liberty_cell] name]]}]
}

# The worst hold path through a cell at a corner, and the cell's delay on it
# (get_property gives times in the SDC's unit, ps)
proc hold_margin {inst_name corner} {
  set path_end [find_timing_paths -path_delay min -corner $corner -through [get_pins $inst_name/Y] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_end]} { return [list inf 0.0] }
  set slack [get_property $path_end slack]
  set in_arrival ""
  set out_arrival ""
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$inst_name/A"} { set in_arrival [get_property $point arrival] }
    if {$pin eq "$inst_name/Y"} { set out_arrival [get_property $point arrival] }
  }
  if {$in_arrival eq "" || $out_arrival eq ""} { error "eco_unbuffer: no arrival at $inst_name on its hold path" }
  return [list $slack [expr {$out_arrival - $in_arrival}]]
}

proc read_timing {sdc_mode} {
  global flow_dir repair_corners
  read_db [stage_db 5_3_eco]
  read_corners $repair_corners
  foreach corner $repair_corners {
    read_spef -corner $corner $flow_dir/5_route.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$sdc_mode.sdc
  if {$sdc_mode eq "shift"} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  }
}

if {$mode eq "func"} {
  read_timing func
  slack_summary eco_unbuffer "start"
  # A later find_timing_paths frees the path ends of an earlier one, so each miss's
  # points are read out before any hold path is looked for.
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $unbuffer_miss_ps -group_path_count 1000 -endpoint_path_count 1] {
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $points]
  }
  set out [open $func_file w]
  foreach miss $misses {
    lassign $miss endpoint slack points
    set previous ""
    foreach {name arrival} $points {
      if {[regexp {^(.*)/Y$} $name -> inst] && [hold_cell $inst] && $previous ne ""} {
        lassign [hold_margin $inst SS] ss_slack ss_delay
        lassign [hold_margin $inst FF] ff_slack ff_delay
        puts $out [format "%s %.2f %s %.2f func SS %.2f %.2f FF %.2f %.2f" $endpoint $slack $inst \
          [expr {$arrival - $previous}] $ss_slack $ss_delay $ff_slack $ff_delay]
      }
      set previous $arrival
    }
  }
  close $out
  puts "eco_unbuffer: [llength $misses] setup paths under $unbuffer_miss_ps ps at SS"
  exit 0
}

if {$mode eq "shift"} {
  read_timing shift
  set out [open $shift_file w]
  set file [open $func_file]
  while {[gets $file line] >= 0} {
    set inst [lindex $line 2]
    lassign [hold_margin $inst SS] ss_slack ss_delay
    lassign [hold_margin $inst FF] ff_slack ff_delay
    puts $out [format "%s shift SS %.2f %.2f FF %.2f %.2f" $inst $ss_slack $ss_delay $ff_slack $ff_delay]
  }
  close $file
  close $out
  exit 0
}

# route: detailed routing of the changed nets. The router can stop with DRT-1231 on a
# pin that the edit did not touch (u_occupancy/copy_outstanding[199]/SE and
# u_copy/hold_data[13]/SE in backend-21, scan enables of untouched flops). The
# recipe then lists the pin, its net loses its wire here and is routed anew, in up
# to five runs.
if {$mode eq "route"} {
  read_db [stage_db 5_4_unbuffer_edit]
  read_libraries SS
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set file [open $removed_file]
  set removed [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $removed]} {
    set file [open $unreached_file]
    while {[gets $file name] >= 0} {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_unbuffer: no pin $name" }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "eco_unbuffer: [$net getName] routed anew for $name"
    }
    close $file
    detailed_route -droute_end_iter $route_iterations -output_drc $flow_dir/5_4_unbuffer.drc.rpt -verbose 1
  }
  puts "eco_unbuffer: [llength $removed] hold cells removed, routed"
  check_placement -verbose
  write_db [stage_db 5_4_unbuffer]
  exit 0
}

# apply: for each miss, its hold cells by their setup delay, largest first, until the
# miss reaches the target. A cell is taken only if each of its hold margins less the
# delays of the cells already taken on the same miss's path keeps the margin, since
# those may share its hold paths. Cells on different misses' paths sit just ahead of
# different endpoints in the cases seen, so their hold paths are apart.
set margins [dict create]
set file [open $shift_file]
while {[gets $file line] >= 0} {
  lassign $line inst - - ss_slack ss_delay - ff_slack ff_delay
  dict set margins $inst shift [list SS $ss_slack $ss_delay FF $ff_slack $ff_delay]
}
close $file
set candidates [dict create]
set miss_slack [dict create]
set file [open $func_file]
while {[gets $file line] >= 0} {
  lassign $line endpoint slack inst setup_delay - - ss_slack ss_delay - ff_slack ff_delay
  if {![dict exists $margins $inst shift]} { error "eco_unbuffer: no shift margin for $inst" }
  dict set margins $inst func [list SS $ss_slack $ss_delay FF $ff_slack $ff_delay]
  dict set miss_slack $endpoint $slack
  dict lappend candidates $endpoint [list $inst $setup_delay]
}
close $file

set taken [dict create]
dict for {endpoint cells} $candidates {
  set slack [dict get $miss_slack $endpoint]
  set spent [dict create func,SS 0.0 func,FF 0.0 shift,SS 0.0 shift,FF 0.0]
  foreach cell [lsort -real -decreasing -index 1 $cells] {
    if {$slack >= $unbuffer_setup_target_ps} break
    lassign $cell inst setup_delay
    if {[dict exists $taken $inst]} { set slack [expr {$slack + $setup_delay}]; continue }
    set fits 1
    foreach check {func shift} {
      foreach {corner hold delay} [dict get $margins $inst $check] {
        if {$hold - $delay - [dict get $spent $check,$corner] < $unbuffer_hold_margin_ps} { set fits 0 }
      }
    }
    if {!$fits} {
      puts "eco_unbuffer: $inst kept on $endpoint, its hold margins [dict get $margins $inst]"
      continue
    }
    dict set taken $inst 1
    foreach check {func shift} {
      foreach {corner hold delay} [dict get $margins $inst $check] {
        dict set spent $check,$corner [expr {[dict get $spent $check,$corner] + $delay}]
      }
    }
    set slack [expr {$slack + $setup_delay}]
    puts [format "eco_unbuffer: %s off %s (%.1f ps at SS), hold margins %s" $inst $endpoint $setup_delay [dict get $margins $inst]]
  }
  if {$slack < $unbuffer_setup_target_ps} {
    puts [format "eco_unbuffer: %s still %.1f ps by the cells' delays" $endpoint $slack]
  }
}

if {$mode eq "apply"} {
  read_db [stage_db 5_3_eco]
  read_libraries SS
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set removed [dict keys $taken]
  set out [open $removed_file w]
  if {[llength $removed]} {
    global_route -start_incremental

    # Each cell's loads go over to its input net, and the cell and its output net go.
    # remove_buffers is not used: with the incremental router active it stopped on the
    # old wires of the merged net (GRT-0703).
    foreach name $removed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco_unbuffer: no cell $name" }
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {[llength [$out_net getBTerms]]} { error "eco_unbuffer: $name drives a port" }
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
      puts $out "$name [$in_net getName]"
      puts "eco_unbuffer: [$in_net getName] takes the loads of $name and is routed anew"
    }
    global_route -end_incremental
  }
  close $out
  puts "eco_unbuffer: [llength $removed] hold cells removed"
  write_db [stage_db 5_4_unbuffer_edit]
  exit 0
}

