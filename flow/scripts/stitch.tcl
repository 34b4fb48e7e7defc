# Mastic-ILV scan chains, stitched along the clock tree's leaves

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 4_1_cts]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# flops by domain and leaf
set domain_of [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root $leaf]
  dict set domain_of $inst $root
  dict lappend leaves $root $leaf $inst
}

# synchronizer first stages
# A flop whose D input is reached from a flop of the other domain within a few
# gates is a first stage. No chain may end on one, since scan_out would then be a
# second load on the synchronizer.
proc crossing_source {net domain depth} {
  global domain_of
  if {$net eq "NULL" || $depth > 4} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set inst [$driver getInst]
  if {[dict exists $domain_of $inst]} { return [expr {[dict get $domain_of $inst] ne $domain}] }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [crossing_source [$iterm getNet] $domain [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}
set first_stages [dict create]
dict for {inst domain} $domain_of {
  if {[crossing_source [[$inst findITerm D] getNet] $domain 0]} { dict set first_stages $inst 1 }
}
puts "stitch: [dict size $first_stages] synchronizer first stages"

# order: leaves in a serpentine of horizontal bands, each leaf's flops by nearest neighbour
set band [expr {round($scan_band_height * $dbu)}]
set chains {}
set report [open $flow_dir/4_2_stitch.chains.txt w]
foreach {root range} $scan_domains {
  if {![dict exists $leaves $root]} { error "stitch: no flop on $root" }
  set by_leaf [dict create]
  foreach {leaf inst} [dict get $leaves $root] { dict lappend by_leaf $leaf $inst }
  set order {}
  dict for {leaf insts} $by_leaf {
    lassign [centre [[$leaf getFirstOutput] getInst]] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend order [list $row $key $leaf]
  }
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -index 0 $order]
  set flops {}
  set here {0 0}
  foreach item $order {
    set rest [dict get $by_leaf [lindex $item 2]]
    while {[llength $rest]} {
      set best 0
      set best_distance inf
      for {set index 0} {$index < [llength $rest]} {incr index} {
        set gap [distance $here [centre [lindex $rest $index]]]
        if {$gap < $best_distance} { set best $index; set best_distance $gap }
      }
      set inst [lindex $rest $best]
      lappend flops $inst
      set here [centre $inst]
      set rest [lreplace $rest $best $best]
    }
  }

  # equal chains, none ending on a first stage
  lassign $range first last
  set count [expr {$last - $first + 1}]
  set total [llength $flops]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [expr {($chain - $first) * $total / $count}]
    set end [expr {($chain - $first + 1) * $total / $count - 1}]
    set members [lrange $flops $start $end]
    set tail [expr {[llength $members] - 1}]
    while {$tail >= 0 && [dict exists $first_stages [lindex $members $tail]]} { incr tail -1 }
    if {$tail < 0} { error "stitch: chain $chain holds only first stages" }
    if {$tail < [llength $members] - 1} {
      set moved [lindex $members $tail]
      set members [concat [lreplace $members $tail $tail] [list $moved]]
    }
    if {[llength $members] > $max_chain_length} { error "stitch: chain $chain has [llength $members] flops" }
    lappend chains [list $chain $root $members]
  }
}

# connections
set buffer_master [$db findMaster $scan_port_buffer]
# scan_out reads 0 outside test, as the RTL's tie does: each chain's last bit passes
# an AND with test_mode, taken behind the port's input buffer.
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set test_port_net [[$block findBTerm test_mode] getNet]
set test_mode_net ""
foreach iterm [$test_port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    set test_mode_net [[$inst findITerm Y] getNet]
  }
}
if {$test_mode_net eq "" || $test_mode_net eq "NULL"} { error "stitch: test_mode has no port buffer" }
set shared 0
set pairs 0
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry chain root members

  # scan_in through its own buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  set last_leaf ""
  set index 0
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { error "stitch: [$inst getName]/SI is already connected" }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $output connect $previous
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$last_leaf ne ""} {
      incr pairs
      if {$leaf eq $last_leaf} { incr shared }
    }
    set last_leaf $leaf
    incr index
  }

  # scan_out from the chain's last QN, through the port's buffer
  # The RTL ties scan_out low, so its port buffer is fed from a tie cell until here.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set box [[$driver getInst] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  $input connect $gated
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $tie_net
  }

  set parity [expr {[llength $members] % 2 ? "inverted" : "true"}]
  puts $report "chain $chain $root [llength $members] $parity"
  foreach inst $members { puts $report "  [$inst getName]" }
  puts "stitch: chain $chain on $root, [llength $members] flops, scan_out $parity, ends on [[lindex $members end] getName]"
}
close $report
puts [format "stitch: %d of %d neighbours share a leaf (%.1f%%)" $shared $pairs [expr {100.0 * $shared / $pairs}]]

# every scan flop on exactly one chain
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} { error "stitch: $open scan flops left off the chains" }

read_libraries SS
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_placement
check_placement -verbose
global_connect

write_db [stage_db 4_2_stitch]
