# Mastic-ILV ECO on the routed database, one mode a run (MODE=func, then MODE=shift)
#
# The last timing misses on the extracted layout are mended by threshold-voltage swaps:
# the kit's L, R and SL twins of a cell have the same outline and pins and differ
# only in their implant layers, so a swap changes no wire and needs no new routing.
# A hold miss slows cells on its path (SL to L, L to R) where their setup slack can
# take it, and a setup miss (func only) speeds them up (R to L, L to SL) where their
# hold slack can. Each swap is kept only if its endpoint improved and no other path
# through the cell fell below the reserve.
#
# Inserting delay cells and routing them incrementally was tried first: on a routed
# database the router took every net's guides from the incremental global route and
# rerouted the whole block over the old wires (over a million markers in its first
# iteration), so no cell is added here.

source [file join [file dirname [info script]] settings.tcl]

set mode $::env(MODE)
set source_stage [dict get {func 5_route shift 5_2_eco_func} $mode]
set stage [dict get {func 5_2_eco_func shift 5_3_eco} $mode]
# a hold or setup slack below the target counts as a miss (ps)
# setup is mended to this: signoff's extraction and its choice of the register that the
# port budgets count from differ a little from the flow's, and backend-21's output
# ahb_hrdata[19] missed by 2.2 ps at SS in signoff after this ECO had read it met
set eco_target_ps 5.0
# With both corners in one session the SDC takes its port budgets' reference register
# from the slow corner's arrivals, where signoff times each corner on its own. Port
# hold at FF then read up to 5.8 ps apart (backend-6), so hold is mended to this.
set eco_hold_target_ps 6.0
# slack that a swap must leave on the other check of every path through the cell (ps)
set eco_reserve_ps 10.0
set eco_rounds 4
# One session times one mode. A shift-mode hold swap slows a cell that functional
# paths also pass, so the func run writes each swappable cell's functional setup
# slack, and the shift run slows only cells with $eco_setup_reserve_ps of it.
set func_slack_file $flow_dir/5_2_eco_func.setup_slack.txt

read_db [stage_db $source_stage]
read_corners $repair_corners
set block [ord::get_db_block]

# parasitics of the routed layout at both corners, extracted in a session of its own
# (flow/scripts/extract.tcl), since extraction drops the router's patch wires
set spef $flow_dir/5_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $spef
}

# The port budgets count from the registers' mean clock arrival, which the SDC
# measures as it is read, so it is read after the parasitics. Read before them,
# the AHB outputs timed 11 ps better than in signoff (backend-5, ahb_hrdata[8]).
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the
# gates' SE pins are held at 0 in shift, which leaves their clocks passing on ENA.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}
slack_summary eco "before $mode"

# the twin of a cell in another flavour, or "" where the kit has none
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

# cells of a path's data part that may be swapped: no register, clock gate or macro
# A path's points begin with the launching clock's tree, whose buffers are shared by
# many registers; they are skipped up to the startpoint.
proc path_cells {path_end} {
  set cells {}
  set start [get_full_name [get_property $path_end startpoint]]
  set data 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {!$data} {
      set data [expr {[get_full_name $pin] eq $start}]
      continue
    }
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst]} continue
    set ref [get_property $inst ref_name]
    if {[string match {*DFF*} $ref] || [string match {SDF*} $ref] || [string match {ICG*} $ref] || [flavour $ref] eq ""} continue
    lappend cells [list $inst $pin]
  }
  return $cells
}

set func_setup {}
if {$mode eq "shift"} {
  set f [open $func_slack_file]
  while {[gets $f line] >= 0} { dict set func_setup [lindex $line 0] [lindex $line 1] }
  close $f
}

proc pin_slack {pin kind} {
  set s [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
  if {$s eq "" || $s eq "INF"} { return 1e9 }
  return $s
}

# one round over the misses of one kind; returns the number of swaps kept
# kind min: hold misses, cells slowed; kind max: setup misses, cells sped up
proc mend {kind} {
  global eco_target_ps eco_hold_target_ps eco_reserve_ps eco_setup_reserve_ps mode func_setup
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
  # A swap retimes the design and leaves earlier path objects dangling, so only
  # the endpoints are kept, and each one's worst path is found again when its turn comes.
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path_end endpoint]
  }
  foreach endpoint $endpoints {
    set slack [pin_slack $endpoint $kind]
    if {$slack >= $target} continue
    set path_end [find_timing_paths -path_delay $kind -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_end]} continue
    # the cells with the most slack on the other check go first
    set candidates {}
    foreach cell [path_cells $path_end] {
      lassign $cell inst pin
      set other_slack [pin_slack $pin $other]
      if {$mode eq "shift"} {
        # functional setup slack, less the reserve that the shift run keeps for it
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
  puts "eco: $mode: round $round, $held swaps for hold, $sped for setup"
  incr total [expr {$held + $sped}]
  if {$held + $sped == 0} break
  # A swap leaves its nets without their extracted parasitics (the release run's
  # first ECO read -387 ps of setup after its swaps, a fresh session on the same
  # database -1.4 ps), so they are read again before the next round and the summary.
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
}
puts "eco: $mode: $total cells swapped to another threshold voltage"

slack_summary eco "after $mode"
foreach {kind label} {min hold max setup} {
  set left [llength [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts "eco: $mode: $left endpoints still short of $label"
}

if {$mode eq "func"} {
  set f [open $func_slack_file w]
  foreach inst [get_cells *] {
    if {[flavour [get_property $inst ref_name]] ni {SL L}} continue
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set worst [expr {min($worst, [pin_slack $pin max])}]
    }
    puts $f "[get_full_name $inst] $worst"
  }
  close $f
}

write_db [stage_db $stage]
