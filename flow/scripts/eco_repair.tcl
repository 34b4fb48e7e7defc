# Mastic-ILV ECO rst_fab: timing on the extracted layout, mended only where the change reaches
# One mode a run (MODE=func, then MODE=shift). As in flow/scripts/eco.tcl, a miss is
# mended by threshold-voltage swaps, which change no wire; here only the ECO's own
# cells and the cells on the nets it touched may be swapped. Misses that no such
# cell reaches are listed and left alone.

source [file join [file dirname [info script]] settings.tcl]

set mode $::env(MODE)
set source_stage [dict get {func eco_3_route shift eco_4_repair_func} $mode]
set stage [dict get {func eco_4_repair_func shift eco_5_repair_shift} $mode]
set eco_target_ps 0.0
# Port hold at FF reads up to 6 ps apart between the flow's two-corner session and
# signoff's one corner a run (flow/scripts/eco.tcl), so hold is mended to this.
set eco_hold_target_ps 6.0
set eco_reserve_ps 10.0
set eco_rounds 4
set func_slack_file $flow_dir/eco_4_repair_func.setup_slack.txt

read_db [stage_db $source_stage]
read_corners $repair_corners
set block [ord::get_db_block]
set spef $flow_dir/5_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}
slack_summary eco_repair "before $mode"

# cells that the change reaches
set reach [dict create]
set file [open $flow_dir/eco_2_edit.cells.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "added"} { dict set reach [lindex $line 1] 1 }
}
close $file
set file [open $flow_dir/eco_2_edit.nets.txt]
while {[gets $file line] >= 0} {
  set net [$block findNet $line]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] { dict set reach [[$iterm getInst] getName] 1 }
}
close $file
# The timer names cells without the database's escapes.
set reach_sta [dict create]
dict for {name -} $reach { dict set reach_sta [string map {\\[ [ \\] ]} $name] 1 }
puts "eco_repair: $mode: [dict size $reach] cells on the changed nets"

proc twin {lib_cell_name flavour} {
  if {![regsub {_75t_(SL|L|R)$} $lib_cell_name "_75t_$flavour" name]} { return "" }
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} { return "" }
  return [lindex $cells 0]
}
proc flavour {lib_cell_name} {
  if {[regexp {_75t_(SL|L|R)$} $lib_cell_name -> f]} { return $f }
  return ""
}
proc pin_slack {pin kind} {
  set s [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
  if {$s eq "" || $s eq "INF"} { return 1e9 }
  return $s
}

# the data part of a path, and whether the change reaches it
proc path_cells {path_end} {
  global reach_sta
  set cells {}
  set touched 0
  set start [get_full_name [get_property $path_end startpoint]]
  set data 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {!$data} {
      set data [expr {[get_full_name $pin] eq $start}]
      if {$data && [dict exists $reach_sta [get_full_name [get_cells -of_objects $pin]]]} { set touched 1 }
      continue
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst]} continue
    set name [get_full_name $inst]
    if {[dict exists $reach_sta $name]} { set touched 1 }
    if {[get_property $pin direction] ne "output"} continue
    set ref [get_property $inst ref_name]
    if {[string match {*DFF*} $ref] || [string match {SDF*} $ref] || [string match {ICG*} $ref] || [flavour $ref] eq ""} continue
    if {[dict exists $reach_sta $name]} { lappend cells [list $inst $pin] }
  }
  return [list $touched $cells]
}

set func_setup {}
if {$mode eq "shift"} {
  set f [open $func_slack_file]
  while {[gets $f line] >= 0} { dict set func_setup [lindex $line 0] [lindex $line 1] }
  close $f
}

set outside [dict create]
proc mend {kind} {
  global eco_target_ps eco_hold_target_ps eco_reserve_ps eco_setup_reserve_ps mode func_setup outside
  if {$kind eq "min"} {
    set other max
    set steps {SL L L R}
    set target $eco_hold_target_ps
  } else {
    set other min
    set steps {R L L SL}
    set target $eco_target_ps
  }
  set kept 0
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path_end endpoint]
  }
  foreach endpoint $endpoints {
    set slack [pin_slack $endpoint $kind]
    if {$slack >= $target} continue
    set path_end [find_timing_paths -path_delay $kind -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_end]} continue
    lassign [path_cells $path_end] touched cells
    set endpoint_cell [get_cells -quiet -of_objects $endpoint]
    if {[llength $endpoint_cell] && [dict exists $::reach_sta [get_full_name $endpoint_cell]]} { set touched 1 }
    if {!$touched} {
      dict set outside "$kind [get_full_name $endpoint]" [format %.1f $slack]
      continue
    }
    set candidates {}
    foreach cell $cells {
      lassign $cell inst pin
      set other_slack [pin_slack $pin $other]
      if {$mode eq "shift"} {
        set name [get_full_name $inst]
        set func [expr {[dict exists $func_setup $name] ? [dict get $func_setup $name] : -1e9}]
        set other_slack [expr {min($other_slack, $func - $eco_setup_reserve_ps + $eco_reserve_ps)}]
      }
      lappend candidates [list $inst $pin $other_slack]
    }
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      lassign $candidate inst pin other_slack
      if {$other_slack < $eco_reserve_ps} break
      set from [get_property $inst ref_name]
      if {![dict exists $steps [flavour $from]]} continue
      set to [twin $from [dict get $steps [flavour $from]]]
      if {$to eq ""} continue
      replace_cell $inst $to
      set new_slack [pin_slack $endpoint $kind]
      if {$new_slack > $slack && [pin_slack $pin $other] >= $eco_reserve_ps} {
        set slack $new_slack
        incr kept
        puts [format "eco_repair: %s: %s %s to %s for %s (%.1f ps)" $mode [get_full_name $inst] $from [get_name $to] [get_full_name $endpoint] $slack]
        if {$slack >= $target} break
      } else {
        replace_cell $inst [lindex [get_lib_cells */$from] 0]
      }
    }
  }
  return $kept
}

set total 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set held [mend min]
  set sped [expr {$mode eq "func" ? [mend max] : 0}]
  puts "eco_repair: $mode: round $round, $held swaps for hold, $sped for setup"
  incr total [expr {$held + $sped}]
  if {$held + $sped == 0} break
  # A swap leaves its nets without their extracted parasitics, so they are read again.
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
}
puts "eco_repair: $mode: $total cells swapped to another threshold voltage"
dict for {key slack} $outside {
  puts "eco_repair: $mode: outside the change, left alone: $key $slack ps"
}

slack_summary eco_repair "after $mode"
foreach {kind label} {min hold max setup} {
  set left [llength [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts "eco_repair: $mode: $left endpoints still short of $label"
}
report_check_types -max_slew -max_capacitance -violators

if {$mode eq "func"} {
  set f [open $func_slack_file w]
  dict for {name -} $reach {
    set inst [get_cells -quiet $name]
    if {![llength $inst] || [flavour [get_property $inst ref_name]] ni {SL L}} continue
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set worst [expr {min($worst, [pin_slack $pin max])}]
    }
    puts $f "[get_full_name $inst] $worst"
  }
  close $f
}

write_db [stage_db $stage]
