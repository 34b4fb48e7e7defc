# Mastic-ILV clock trees: clk_fab and clk_mc from their clock muxes, with the macros on the register trees

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 3_place]
read_libraries SS
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock path cells
# The clock muxes and the gates are the slowest cells on the tree, so they are
# swapped for SLVT, the gates at twice the drive.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
    continue
  }
  foreach mux $clock_muxes {
    if {[string match $mux/* [$inst getName]]} {
      regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_SL fast
      $inst swapMaster [[ord::get_db] findMaster $fast]
    }
  }
}

# tree roots at the clock muxes
foreach mux $clock_muxes root $clock_roots {
  set net [$block findNet $root]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || ![string match $mux/* [[[$net getFirstOutput] getInst] getName]]} {
    error "cts: $root is not driven by $mux"
  }
}

# macro clock pins off the trees
# The tree builder gives macros a tree of their own, clocked well ahead of the flops
# around them. Each macro clock pin is taken off its net here and hung on the nearest
# leaf of the same register tree once that tree is built.
set macro_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set registers {}
    foreach sink [$net getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} { lappend registers [$sink getInst] }
    }
    lappend macro_sinks [list $iterm $net $registers]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_sinks] macro clock pins taken off their nets"

# trees
# The gates are clustered like registers, since the default of a few sinks a
# cluster gave their own tree four levels for about two hundred gates. Register
# clusters stay within 30 um, because wider ones reached across a remap table
# and their leaves set the insertion delay.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets -apply_ndr none \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter

# macro clock pins beside the nearest leaf
# A macro clock pin on a leaf net broke the clock slew limit, so each gets a
# buffer of its own, of the leaf driver's type and on the same parent net.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set macro_buffers 0
foreach entry $macro_sinks {
  lassign $entry iterm net registers
  set best $net
  set best_distance inf
  lassign [centre [$iterm getBBox]] x y
  foreach register $registers {
    set leaf [[$register findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [centre [[$driver getInst] getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  incr macro_buffers
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$macro_buffers]
  $buffer setLocation [expr {$x - $dbu}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s/%s on its own buffer beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf_driver getName] [expr {$best_distance / double($dbu)}]]
}

# register tree without delay buffers
# The builder delays the whole register tree to meet the gates' own trees, which
# put about 40 ps on every register. Those buffers are taken out here, and the gated
# branches that then arrive early are padded up to the register tree below.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: $removed delay buffers taken off the register tree"

# leaves across macros
# The builder clusters registers by distance alone, and a few leaves had registers
# on both sides of a remap table. The global router took such a leaf around the
# table's end (395 um of wire for 80 um of spread in backend-6, 381 ps of slew at
# its registers). The registers beyond a macro, seen from the leaf driver, get a
# leaf buffer of their own on the driver's parent net, and a driver with all its
# registers beyond a macro goes to them. Halving every leaf wider than 40 um as well
# lengthened the trunks, which the router then sent around the same tables (hold
# -176 ps at FF on the first global route of a trial, against -58 ps without).
# The builder puts some buffers on top of a macro (backend-7: a u_copy leaf driver
# at x 63.4 over the second remap table, which spans 62.9 to 79.6), where no side
# can be told, so the buffers are legalized first.
detailed_placement
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc beyond_macro {x0 y0 x1 y1} {
  global macro_boxes
  set index 0
  foreach box $macro_boxes {
    set across_x [expr {min($x0, $x1) < [$box xMin] && max($x0, $x1) > [$box xMax]}]
    set within_y [expr {$y0 > [$box yMin] && $y0 < [$box yMax] && $y1 > [$box yMin] && $y1 < [$box yMax]}]
    set across_y [expr {min($y0, $y1) < [$box yMin] && max($y0, $y1) > [$box yMax]}]
    set within_x [expr {$x0 > [$box xMin] && $x0 < [$box xMax] && $x1 > [$box xMin] && $x1 < [$box xMax]}]
    if {$across_x && $within_y} { return [format "%d_%s" $index [expr {$x1 > $x0 ? "east" : "west"}]] }
    if {$across_y && $within_x} { return [format "%d_%s" $index [expr {$y1 > $y0 ? "north" : "south"}]] }
    incr index
  }
  return ""
}
set side_buffers 0
set side_moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {[lsearch -exact [concat $clock_buffers [dict values $clock_upsizing]] [[$driver_inst getMaster] getName]] < 0} continue
  set parent [[$driver_inst findITerm A] getNet]
  lassign [centre [$driver_inst getBBox]] dx dy
  set sinks 0
  set groups [dict create]
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    incr sinks
    set master [[$sink getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    lassign [centre [[$sink getInst] getBBox]] sx sy
    set side [beyond_macro $dx $dy $sx $sy]
    if {$side ne ""} { dict lappend groups $side $sink }
  }
  dict for {side members} $groups {
    set x 0.0
    set y 0.0
    foreach sink $members {
      lassign [centre [[$sink getInst] getBBox]] sx sy
      set x [expr {$x + $sx / [llength $members]}]
      set y [expr {$y + $sy / [llength $members]}]
    }
    if {[llength $members] == $sinks && [dict size $groups] == 1} {
      $driver_inst setLocation [expr {int($x)}] [expr {int($y)}]
      incr side_moves
      continue
    }
    incr side_buffers
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_side_$side_buffers]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set side_net [odb::dbNet_create $block clknet_side_$side_buffers]
    $side_net setSigType CLOCK
    [$buffer findITerm Y] connect $side_net
    foreach sink $members {
      $sink disconnect
      $sink connect $side_net
    }
  }
}
puts "cts: $side_buffers leaf buffers for registers beyond a macro, $side_moves leaf drivers moved to their registers"

# branches across tables
# The same happens a level up: the builder put branch buffers at the centre of
# their leaves, which can fall on a remap table, and legalization then took them
# to the table's nearer side (a trial: clk_fab's branch 4_5 east of the first
# table with 18 of its 21 leaves west of it, whose leaves then read 60 ps of wire
# at FF and set the port skew of u_regs' registers). Only the tall macros count
# here (over 40 um), since a route crosses an egress FIFO macro for a few um. A
# driver whose sinks lie mostly beyond a table goes to them, and the sinks still
# beyond get a buffer of the driver's type on the driver's parent net, at the same
# depth as the driver. The pass repeats, since a new buffer is a sink one level up.
# Only a parent net that a tree buffer drives takes such a sibling: on the net of
# a clock mux or a clock gate, the sibling's wire loads a weak cell. In backend-13
# eight clock gates drove siblings, and the latest flop in shift sat behind one
# of them (107.8 ps of slew at the gate); in the first start of backend-14 four
# siblings hung on the clk_fab mux's output (206 ps of slew there, the register
# tree's mean arrival 366.9 ps against 289.5). Such a net's driver keeps its place
# and its sinks.
set table_boxes {}
foreach box $macro_boxes {
  if {max([$box getDX], [$box getDY]) > 40 * $dbu} { lappend table_boxes $box }
}
proc beyond_table {x0 y0 x1 y1} {
  global macro_boxes table_boxes
  set saved $macro_boxes
  set macro_boxes $table_boxes
  set side [beyond_macro $x0 $y0 $x1 $y1]
  set macro_boxes $saved
  return $side
}
proc branch_groups {net x y} {
  set near {}
  set groups [dict create]
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || [[$sink getInst] getMaster] eq "NULL" || [[[$sink getInst] getMaster] isBlock]} continue
    lassign [centre [[$sink getInst] getBBox]] sx sy
    set side [beyond_table $x $y $sx $sy]
    if {$side eq ""} { lappend near $sink } else { dict lappend groups $side $sink }
  }
  return [list $near $groups]
}
proc sink_centre {members} {
  set x 0.0
  set y 0.0
  foreach sink $members {
    lassign [centre [[$sink getInst] getBBox]] sx sy
    set x [expr {$x + $sx / [llength $members]}]
    set y [expr {$y + $sy / [llength $members]}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}
set branch_buffers 0
set branch_moves 0
set tree_masters [concat $clock_buffers [dict values $clock_upsizing]]
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {[lsearch -exact $tree_masters [[$driver_inst getMaster] getName]] < 0} continue
    set parent [[$driver_inst findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || [lsearch -exact $tree_masters [[[$parent_driver getInst] getMaster] getName]] < 0} continue
    lassign [centre [$driver_inst getBBox]] dx dy
    lassign [branch_groups $net $dx $dy] near groups
    if {![dict size $groups]} continue
    set largest ""
    dict for {side members} $groups {
      if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} { set largest $side }
    }
    if {[llength [dict get $groups $largest]] > [llength $near]} {
      lassign [sink_centre [dict get $groups $largest]] x y
      set width [[$driver_inst getMaster] getWidth]
      $driver_inst setLocation [expr {$x - $width / 2}] $y
      incr branch_moves
      lassign [centre [$driver_inst getBBox]] dx dy
      lassign [branch_groups $net $dx $dy] near groups
    }
    dict for {side members} $groups {
      incr branch_buffers
      set buffer [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_branch_$branch_buffers]
      lassign [sink_centre $members] x y
      $buffer setLocation [expr {$x - [[$driver_inst getMaster] getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent
      set branch_net [odb::dbNet_create $block clknet_branch_$branch_buffers]
      $branch_net setSigType CLOCK
      [$buffer findITerm Y] connect $branch_net
      foreach sink $members {
        $sink disconnect
        $sink connect $branch_net
      }
    }
    incr changed
  }
  if {!$changed} break
}
puts "cts: $branch_buffers branch buffers for sinks beyond a table, $branch_moves branch drivers moved to their sinks"

# heavily loaded tree buffers upsized
# The builder left a few branch buffers driving three times the load of their
# neighbours, and the registers behind them set the insertion delay. A stronger
# leaf loads its parent more, so the pass repeats until nothing changes.
set_propagated_clock [all_clocks]
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $clock_buffers $master] < 0 && [lsearch -exact [dict values $clock_upsizing] $master] < 0} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set load [expr {1e15 * [[sta::find_net [$output getName]] capacitance [sta::cmd_scene] max]}]
    set stronger ""
    foreach {limit cell} $clock_upsizing {
      if {$load > $limit} { set stronger $cell }
    }
    if {$stronger ne "" && $stronger ne $master && [lsearch -exact [dict values $clock_upsizing] $master] <= [lsearch -exact [dict values $clock_upsizing] $stronger]} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr changed
    }
  }
  incr upsized $changed
  if {!$changed} break
}
puts "cts: $upsized tree buffers upsized"

proc sta_pin {iterm} {
  return [get_pins [$iterm getName]]
}

# registers on branch nets
# The builder now and then hangs an outlying register on a branch net, where it
# sees the branch's slew (114 ps at TT against signoff's 60 ps). The registers
# of each such net get a leaf buffer of their own. The builder's dummy loads
# (clkload*, nothing on their outputs) don't make a net a branch: counted, they
# put 66 registers of nine leaves one buffer deeper, and those set the insertion
# delay of backend-11 (318.2 ps at SS against 309.3 for the next register).
set lone_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set drives_buffers 0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set master [[$sink getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$sink getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { set drives_buffers 1 }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $sink
    }
  }
  if {!$drives_buffers || ![llength $registers]} continue
  set x 0.0
  set y 0.0
  set pins {}
  foreach sink $registers {
    lassign [centre [[$sink getInst] getBBox]] sx sy
    set x [expr {$x + $sx / double($dbu) / [llength $registers]}]
    set y [expr {$y + $sy / double($dbu) / [llength $registers]}]
    lappend pins [sta_pin $sink]
  }
  incr lone_buffers
  insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -load_pins $pins \
    -buffer_name clkbuf_lone_$lone_buffers -location [list $x $y]
  [[lindex $registers 0] getNet] setSigType CLOCK
}
puts "cts: $lone_buffers leaf buffers for registers on branch nets"

# gated branches padded to the free ones
# The tree builder balances the clock gates' own trees only coarsely against the
# rest, and many gated flops came out well ahead of the free ones. Each gate whose
# flops arrive early on average gets delay buffers on its clock input.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] || [$master isBlock]} {
      lappend sinks [sta_pin $iterm]
    } elseif {![$master isSequential] && ![string match ICG* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[tree_sinks [$output getNet]] }
      }
    }
  }
  return $sinks
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
proc pad {net load_pins count location} {
  global clock_pad_buffer pads
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_pad_buffer -net [$net getName] -load_pins $load_pins \
      -buffer_name clkpad_[incr pads] -location $location
  }
}

estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks]} { lappend gates [list $inst $sinks [clock_root [[$inst findITerm CLK] getNet]]] }
}
set targets [dict create]
foreach root $clock_roots {
  dict set targets $root [mean_arrival [tree_sinks [$block findNet $root]]]
}
set pads 0
set padded 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach gate $gates {
    lassign $gate inst sinks root
    set deficit [expr {[dict get $targets $root] - [mean_arrival $sinks]}]
    set count [expr {int(floor($deficit / $clock_pad_estimate_ps + 0.3))}]
    if {$count < 1} continue
    set clock_pin [$inst findITerm CLK]
    lassign [centre [$inst getBBox]] x y
    pad [$clock_pin getNet] [sta_pin $clock_pin] $count \
      [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr added $count
  }
  puts "cts: round $round, $added delay buffers ahead of clock gates"
  incr padded $added
  if {!$added} break
  estimate_parasitics -placement
}

# clk_mc mean up to clk_fab
# Buffers go in ahead of the clk_mc mux's functional input, a few at a time. Put
# after the mux they would delay the clk_mc tree in shift as well, where the
# scan_clk branches then had to be padded to match (54 ps more insertion at SS).
set fab_pins [all_registers -clock clk_fab -clock_pins]
set mc_pins [all_registers -clock clk_mc -clock_pins]
set root_net [$block findNet mc_clk]
set mux_gate [[$root_net getFirstOutput] getInst]
set port_net [[$block findBTerm clk_mc] getNet]
set mux_input ""
foreach iterm [$mux_gate getITerms] {
  if {[$iterm getNet] eq $port_net} { set mux_input [$iterm getName] }
}
if {$mux_input eq ""} { error "cts: clk_mc does not reach [$mux_gate getName]" }
lassign [centre [$mux_gate getBBox]] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set root_pads 0
for {set round 0} {$round < 4} {incr round} {
  set deficit [expr {[mean_arrival $fab_pins] - [mean_arrival $mc_pins]}]
  set count [expr {int(floor($deficit / $clock_root_pad_estimate_ps + 0.5))}]
  if {$count < 1} break
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_root_pad_buffer -net [[[$block findITerm $mux_input] getNet] getName] \
      -load_pins [get_pins $mux_input] -buffer_name clkpad_root_$root_pads -location $location
    incr root_pads
  }
  estimate_parasitics -placement
}
puts [format "cts: %d gate pads, %d root pads on clk_mc; means clk_fab %.1f ps, clk_mc %.1f ps" $padded $root_pads \
  [mean_arrival $fab_pins] [mean_arrival $mc_pins]]

# trunk rule
# Nets that drive only other tree cells get twice the spacing of their layer at
# its own width. With twice the width as well, the router's first iteration
# left about 2,400 RECTONLY markers on M4 and 1,500 on M5; the same routes
# without the rule left none.
set widths {}
set spacings {}
set on_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $min_clock_layer} { set on_layers 1 }
  if {$on_layers} {
    lappend widths [$layer getName] [expr {[$layer getWidth] / double($dbu)}]
    lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  if {[$layer getName] eq $max_routing_layer} break
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set trunk 1
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set master [[$sink getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { set trunk 0; break }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  } else {
    incr leaves
  }
}
puts "cts: $trunks trunk nets on the double rule, $leaves leaf nets"

detailed_placement
check_placement -verbose
global_connect

# tree at the slow corner
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -clocks {clk_fab clk_mc}
report_cts

write_db [stage_db 4_1_cts]
