# Mastic-ILV ECO rst_fab: the patch's cones into the routed start database
# The patch comes from flow/scripts/eco_cones.py. Start cells stay where they are:
# they are locked while the new cells are legalized, and the router takes only the
# nets whose pins changed, inside one incremental global route.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

read_db $::env(ECO_START)
read_corners $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
slack_summary eco_edit "start"

# routing state of the start database
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# patch
set added {}
set is_added [dict create]
set rewired {}
set new_nets {}
set touched [dict create]
set sweep_seeds {}
set new_registers [dict create]
set reconnected 0
# The database keeps the brackets of instance and net names escaped, the patch as Verilog has them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
# The start database keeps the design's hierarchy as module instances, and the timing
# engine finds a cell, a SPEF line's pin among them, by walking that hierarchy. A new
# cell whose name runs through a module instance that the start lacks
# (u_cpl_sync/u_sync_busy, a new synchronizer) was found by name but not by path, and
# the parasitics of its pins were dropped (STA-1650 on the backend-19 copy). Such a
# module instance is made, empty, as the start's own are for its cells.
proc ensure_hierarchy {block name} {
  set module [$block getTopModule]
  set path ""
  foreach part [lrange [split $name /] 0 end-1] {
    set path [expr {$path eq "" ? $part : "$path/$part"}]
    set modinst [$module findModInst $part]
    if {$modinst eq "NULL"} {
      set modinst [odb::dbModInst_create $module [odb::dbModule_create $block "eco_rst_fab\$$path"] $part]
      if {$modinst eq "NULL"} { error "eco_edit: cannot make module instance $path" }
      puts "eco_edit: module instance $path made for $name"
    }
    set module [$modinst getMaster]
  }
}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [lmap field [split $line] { db_name $field }]
  switch [lindex $fields 0] {
    inst {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "eco_edit: cannot create $name ($master)" }
      ensure_hierarchy $block $name
      lappend added $inst
      dict set is_added $inst 1
    }
    register {
      lassign $fields - name master port
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "eco_edit: cannot create $name ($master)" }
      ensure_hierarchy $block $name
      lappend added $inst
      dict set is_added $inst 1
      dict set new_registers $inst [dict get {clk_fab fab_clk clk_mc mc_clk} $port]
    }
    net {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      lappend new_nets $net
      dict set touched $net 1
    }
    connect {
      lassign $fields - name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "eco_edit: no net $net_name" }
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched $net 1
    }
    reconnect {
      lassign $fields - name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "eco_edit: no net $net_name" }
      $iterm disconnect
      $iterm connect $net
      lappend rewired $iterm
      lappend sweep_seeds $old
      dict set touched $old 1
      dict set touched $net 1
      incr reconnected
    }
    port {
      # An output port is driven through its port buffer, whose input takes the new cone.
      lassign $fields - - net_name
      set name [lindex [split $line] 1]
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco_edit: port $name has no port buffer"
      }
      set iterm [[$driver getInst] findITerm A]
      set old [$iterm getNet]
      set net [$block findNet $net_name]
      $iterm disconnect
      $iterm connect $net
      lappend sweep_seeds $old
      dict set touched $old 1
      dict set touched $net 1
      incr reconnected
    }
    default { error "eco_edit: unknown patch line '$line'" }
  }
}
close $patch
puts "eco_edit: [llength $added] cells and [llength $new_nets] nets added, $reconnected inputs reconnected"

# dead gates
# Only logic is swept: registers, clock gates, macros, the clock tree and the port
# buffers stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 0 }
    if {[$iterm isInputSignal] && [llength [$net getBTerms]]} { return 0 }
  }
  return 1
}
set removed {}
set work $sweep_seeds
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[info exists gone($net)]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]] || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set gone($net) 1
    dict unset touched $net
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![sweepable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  set gone($net) 1
  dict unset touched $net
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched $input 1
    lappend work $input
  }
}
puts "eco_edit: [llength $removed] dead cells swept"

# first places: the mean of each new cell's placed neighbours, a few rounds over the cone
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $is_added $neighbour] && ![dict exists $placed $neighbour]} continue
        lassign [centre $neighbour] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
      }
    }
    if {!$count} continue
    $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $added {
  if {![dict exists $placed $inst]} { error "eco_edit: [$inst getName] has no placed neighbour" }
}

# legalization with every start cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_added $inst]} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    dict set statuses $inst $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }

# new registers on the nearest ungated leaf of their tree, and on the nearest flop's scan enable
# A leaf behind a clock gate would give the new register the gate's enable.
proc gated {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}
set leaves [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_registers $inst]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $leaf]} { dict set leaves $leaf [expr {[gated $leaf] ? "gated" : [clock_root $leaf]}] }
  lappend scan_flops $inst
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
dict for {inst root} $new_registers {
  set here [centre $inst]
  set best ""
  dict for {leaf leaf_root} $leaves {
    if {$leaf_root ne $root} continue
    set gap [distance $here [centre [[$leaf getFirstOutput] getInst]]]
    if {$best eq "" || $gap < $best_gap} { set best $leaf; set best_gap $gap }
  }
  [$inst findITerm CLK] connect $best
  dict set touched $best 1
  set nearest ""
  foreach flop $scan_flops {
    set gap [distance $here [centre $flop]]
    if {$nearest eq "" || $gap < $nearest_gap} { set nearest $flop; set nearest_gap $gap }
  }
  set enable [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched $enable 1
  puts [format "eco_edit: %s on leaf %s (%s) %.1f um away, scan enable of %s" [$inst getName] [$best getName] $root \
    [expr {$best_gap / double($dbu)}] [$nearest getName]]
}

# scan chains
# Each new flop goes between the two neighbours of a chain of its tree where it adds
# the least wire, on a chain still below the longest allowed; a chain's ends stay.
set chains {}
set chain_file [open $::env(ECO_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)$} $line -> index root length parity]} {
    lappend chains [list $index $root]
    set members($index) {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_edit: chain $index lists $name, which the start database lacks" }
    lappend members($index) $inst
  }
}
close $chain_file
set restitched [dict create]
dict for {inst root} $new_registers {
  set here [centre $inst]
  set best ""
  foreach entry $chains {
    lassign $entry index chain_root
    if {$chain_root ne $root || [llength $members($index)] >= $max_chain_length} continue
    set list $members($index)
    for {set position 1} {$position < [llength $list]} {incr position} {
      set a [centre [lindex $list [expr {$position - 1}]]]
      set b [centre [lindex $list $position]]
      set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
      if {$best eq "" || $cost < $best_cost} { set best [list $index $position]; set best_cost $cost }
    }
  }
  if {$best eq ""} { error "eco_edit: no chain of $root has room for [$inst getName]" }
  lassign $best index position
  set before [lindex $members($index) [expr {$position - 1}]]
  set after [lindex $members($index) $position]
  set scan_input [$after findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  set output [[$inst findITerm QN] getNet]
  $scan_input connect $output
  dict set touched $previous 1
  dict set touched $output 1
  set members($index) [linsert $members($index) $position $inst]
  dict incr restitched $index
  puts [format "eco_edit: %s on chain %d between %s and %s, %.1f um more scan wire" [$inst getName] $index \
    [$before getName] [$after getName] [expr {$best_cost / double($dbu)}]]
}
set report [open $flow_dir/4_2_stitch.chains.txt w]
foreach entry $chains {
  lassign $entry index root
  set parity [expr {[llength $members($index)] % 2 ? "inverted" : "true"}]
  puts $report "chain $index $root [llength $members($index)] $parity"
  foreach inst $members($index) { puts $report "  [$inst getName]" }
}
close $report
puts "eco_edit: chains restitched: [dict keys $restitched]"

# hold on the new paths, estimated on the start's parasitics
# The changed nets have no parasitics of their own yet, and a net without parasitics
# is timed with its pins' load alone, which is the early side for hold. Delay cells
# go only where a new or rewired register input misses.
set endpoints $rewired
dict for {inst root} $new_registers { lappend endpoints [$inst findITerm D] }
set endpoints [lsort -unique $endpoints]
set hold_master [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set hold_cells {}
foreach iterm $endpoints {
  set pin [get_pins [$iterm getName]]
  for {set step 0} {$step < 4} {incr step} {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin} break
    set name "${hold_prefix}eco_[incr hold_added]"
    set box [[$iterm getInst] getBBox]
    insert_buffer -buffer_cell [get_name $hold_master] -net [[$iterm getNet] getName] -load_pins $pin \
      -buffer_name $name -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    lappend added $inst
    dict set is_added $inst 1
    lappend hold_cells $inst
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL"} { dict set touched [$other getNet] 1 }
    }
    puts [format "eco_edit: %s ahead of %s, hold slack %.1f ps" [$inst getName] [$iterm getName] $slack]
  }
}
if {[llength $hold_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $hold_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
puts "eco_edit: $hold_added delay cells on new paths"

# wires of the changed nets
set rerouted 0
foreach net [dict keys $touched] {
  if {[info exists gone($net)] || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $flow_dir/eco_2_edit.congestion.rpt
check_placement -verbose
global_connect

# cells moved: none of the start cells may have moved
set cells [open $flow_dir/eco_2_edit.cells.txt w]
foreach inst $added { puts $cells "added [$inst getName] [[$inst getMaster] getName]" }
foreach entry $removed { puts $cells "removed [join $entry]" }
set nets [open $flow_dir/eco_2_edit.nets.txt w]
foreach net [dict keys $touched] {
  if {![info exists gone($net)] && ![$net isSpecial]} { puts $nets [$net getName] }
}
close $nets
close $cells
puts "eco_edit: [llength $added] cells added, [llength $removed] removed, $rerouted nets to route"

write_db [stage_db eco_2_edit]
