# Mastic-ILV clock tree check: skew and insertion of every clock domain, both modes, every corner (slew printed, not judged)
# Run from the repository's root: FLOW_DIR=build/flow THREADS=8 openroad -exit scripts/clock_tree.tcl
# STAGE picks the database (default 6_final), MAX_SKEW_PS and MAX_INSERTION_PS may tighten the limits.

source flow/scripts/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set corners {SS TT FF}
set mode_domains {func {clk_fab clk_mc} shift {scan_clk}}
if {[info exists ::env(MAX_SKEW_PS)]} { set max_skew_ps $::env(MAX_SKEW_PS) }
if {[info exists ::env(MAX_INSERTION_PS)]} { set max_insertion_ps $::env(MAX_INSERTION_PS) }

# one mode and corner a session: latency of every register and macro clock pin, by domain
# In shift, scan_clk reaches every flop through both clock muxes, so it is one domain.
if {[info exists ::env(CLOCK_TREE_CORNER)]} {
  set corner $::env(CLOCK_TREE_CORNER)
  set mode $::env(CLOCK_TREE_MODE)
  set domains [dict get $mode_domains $mode]
  if {![file exists [stage_db $stage]]} { error "clock_tree: no [stage_db $stage]" }
  read_db [stage_db $stage]
  read_libraries $corner
  read_sdc constraints/$mode.sdc
  # OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in
  # shift the gates' SE pins are held at 0, which passes their clocks on ENA.
  if {$mode eq "shift"} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  }
  # Clocks are propagated before the estimate, which leaves ideal clock nets without wires.
  set_propagated_clock [all_clocks]
  set spef $flow_dir/$stage.spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  foreach domain $domains {
    set pins [all_registers -clock $domain -clock_pins]
    if {![llength $pins]} { error "clock_tree: no clock pin on $domain" }
    set low inf
    set high -inf
    set sum 0.0
    set count 0
    set worst_slew 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clock_tree: $corner: no arrival at [get_full_name $pin]"
      }
      if {$arrival < $low} { set low $arrival; set early [get_full_name $pin] }
      if {$arrival > $high} { set high $arrival; set late [get_full_name $pin] }
      set sum [expr {$sum + $arrival}]
      incr count
      set slew [get_property $pin slew_max_rise]
      if {$slew > $worst_slew} { set worst_slew $slew; set slowest [get_full_name $pin] }
    }
    puts [format "CORNER %s %s %s pins %d min %.1f mean %.1f max %.1f slew %.1f" $mode $corner $domain $count $low [expr {$sum / $count}] $high $worst_slew]
    puts "  earliest $early, latest $late, slowest edge $slowest"
  }
  exit 0
}

# every mode and corner, then the limits
set results [dict create]
dict for {mode domains} $mode_domains {
  foreach corner $corners {
    if {[catch {exec env CLOCK_TREE_CORNER=$corner CLOCK_TREE_MODE=$mode STAGE=$stage openroad -threads $threads -no_splash -exit [info script] 2>@1} output]} {
      puts $output
      error "clock_tree: the $mode $corner session failed"
    }
    set found 0
    foreach line [split $output \n] {
      if {[regexp {^CORNER (\S+) (\S+) (\S+) pins (\d+) min (\S+) mean (\S+) max (\S+) slew (\S+)} $line -> m c domain count low mean high slew]} {
        dict set results $m $c $domain [list $count $low $mean $high $slew]
        incr found
      }
      if {[string match "  earliest*" $line]} { puts "$mode $corner $line" }
    }
    if {$found != [llength $domains]} {
      puts $output
      error "clock_tree: the $mode $corner session reported $found of [llength $domains] domains"
    }
  }
}

set misses 0
puts [format "%-6s %-6s %-9s %7s %9s %9s %9s %9s %9s" mode corner domain pins min_ps mean_ps max_ps skew_ps slew_ps]
dict for {mode domains} $mode_domains {
  foreach corner $corners {
    foreach domain $domains {
      lassign [dict get $results $mode $corner $domain] count low mean high slew
      set skew [expr {$high - $low}]
      puts [format "%-6s %-6s %-9s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $mode $corner $domain $count $low $mean $high $skew $slew]
      if {$skew > $max_skew_ps} { puts "MISS: $mode $corner $domain skew [format %.1f $skew] ps over $max_skew_ps"; incr misses }
      if {$high > $max_insertion_ps} { puts "MISS: $mode $corner $domain insertion [format %.1f $high] ps over $max_insertion_ps"; incr misses }
    }
  }
}
foreach corner $corners {
  set difference [expr {abs([lindex [dict get $results func $corner clk_fab] 2] - [lindex [dict get $results func $corner clk_mc] 2])}]
  puts [format "func   %-6s mean insertion difference %.1f ps" $corner $difference]
  if {$difference > $max_insertion_difference_ps} {
    puts "MISS: func $corner mean insertions [format %.1f $difference] ps apart, over $max_insertion_difference_ps"
    incr misses
  }
}
if {$misses} {
  puts "clock_tree: $misses misses"
  exit 1
}
puts "clock_tree: all limits met"
