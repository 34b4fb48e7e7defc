# Mastic-ILV floorplan check: the placed database and the flow settings against the floorplan and scan targets
# Run from the repository's root: FLOW_DIR=build/flow THREADS=8 openroad -exit scripts/check_floorplan.tcl

source flow/scripts/settings.tcl

# targets
set max_aspect 1.3
set target_utilization 52.0
set utilization_tolerance 2.0
set halo_target 2.0
set signal_layers {M2 M7}
set north_ports {req0_* req1_* cprd_* cpwr_* clk_fab}
set south_ports {egr0_* egr1_* egr2_* egr3_* clk_mc rst_mc_n}
set west_ports {ahb_* scan_* test_mode rst_fab_n}
set synchronizer_flops 4

set misses 0
proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}
proc pass {message} {
  puts "ok: $message"
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.0015}]
}

# flow settings
if {[list $min_routing_layer $max_routing_layer] ne $signal_layers} {
  miss "signal routing is $min_routing_layer-$max_routing_layer, not [join $signal_layers -]"
} else {
  pass "signal routing $min_routing_layer-$max_routing_layer"
}
if {$macro_halo != $halo_target} { miss "macro halo is $macro_halo um" } else { pass "macro halo $macro_halo um" }
if {$reserved_layer ne "M7" || $reserved_period != 3} { miss "reservation is every $reserved_period $reserved_layer track" }
if {$pin_layer_horizontal ne "M4" || $pin_layer_vertical ne "M5"} { miss "pins on $pin_layer_horizontal and $pin_layer_vertical" }

read_db [stage_db 3_place]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {![near $width $core_width] || ![near $height $core_height]} {
  miss "core is $width x $height um, settings give $core_width x $core_height"
}
if {$aspect > $max_aspect} { miss "core aspect [format %.3f $aspect] over $max_aspect" } else { pass "core $width x $height um, aspect [format %.3f $aspect]" }

# macros and their halos, clipped to the core
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
if {[llength $macros] != 9} { miss "[llength $macros] macros, not 9" }
set keepout_area 0.0
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  lappend keepouts [list $x0 $y0 $x1 $y1 [$macro getName]]
  set keepout_area [expr {$keepout_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
foreach a $keepouts {
  foreach b $keepouts {
    if {[lindex $a 4] >= [lindex $b 4]} continue
    set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    if {$dx > 0 && $dy > 0} { set keepout_area [expr {$keepout_area - [um $dx] * [um $dy]}] }
  }
}

# utilization: standard cells with scan and taps, before any repair, over the core
# less the macros and their halos, from the database that enters placement
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db [stage_db 2_3_scan]
set cell_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set in_halo 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { incr in_halo; break }
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %.1f um2 of cells over %.1f um2 (core %.1f less %.1f of macros and halos) = %.1f%%" \
  $cell_area $free_area [expr {$width * $height}] $keepout_area $utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  miss [format "utilization %.1f%%, target %.0f%% +/- %.0f" $utilization $target_utilization $utilization_tolerance]
} else {
  pass [format "utilization %.1f%%" $utilization]
}
if {$in_halo} { miss "$in_halo cells inside a macro halo" } else { pass "no cell inside a macro halo" }

# pins: side and layer
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return [[$box getTechLayer] getName] }
  }
  return none
}
set wrong_side 0
set spans [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {side patterns} [list north $north_ports south $south_ports west $west_ports] {
    foreach pattern $patterns {
      if {$want eq "" && [string match $pattern $name]} { set want $side }
    }
  }
  set side [side_of $bterm]
  set layer [pin_layer $bterm]
  set want_layer [expr {$want eq "west" ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {$want eq "" || $side ne $want || $layer ne $want_layer} {
    miss "port $name on the $side edge on $layer, wants [expr {$want eq "" ? "a listed side" : "$want on $want_layer"}]"
    incr wrong_side
  }
  if {[regexp {^(req[01]|egr[0-3]|cprd|cpwr)_} $name -> group]} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high
      dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set spans $group [list $x $x]
    }
  }
}
if {!$wrong_side} { pass "every port on its edge and layer" }

# macros: master, orientation and flush position
proc macros_of {master} {
  global macros
  set found {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $master} { lappend found $macro }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
proc centre_x {macro} {
  set box [$macro getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} { pass $message } else { miss $message }
}

set tables [macros_of fakeram_256x128]
set buffers [macros_of fakeram7_64x256]
set sampler [macros_of fakeram_256x64]
set fifos [macros_of fakeregfile_64x64]
expect {[llength $tables] == 2 && [llength $buffers] == 2 && [llength $sampler] == 1 && [llength $fifos] == 4} "nine macros of the four kinds"
foreach pair [list $tables $buffers] label {"remap tables" "copy buffers"} {
  lassign $pair west east
  expect {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} "$label face the channel between them (MY, R0)"
  foreach macro $pair {
    # The floorplan snaps macros down onto the M4 track grid, at most one grid step.
    set gap [expr {[$core yMax] - [[$macro getBBox] yMax]}]
    expect {$gap >= 0 && $gap < round($macro_y_grid * $dbu)} "[$macro getName] at the north edge, [expr {$gap / double($dbu)}] um below it"
    expect {[$macro isFixed] || [$macro getPlacementStatus] eq "FIRM"} "[$macro getName] fixed"
  }
}
expect {[centre_x [lindex $tables 1]] < $middle} "remap tables in the west half"
expect {[centre_x [lindex $buffers 0]] > $middle} "copy buffers in the east half"
set table_low [[[lindex $tables 0] getBBox] xMin]
set table_high [[[lindex $tables 1] getBBox] xMax]
foreach lane {req0 req1} {
  lassign [dict get $spans $lane] low high
  expect {$low >= $table_low && $high <= $table_high} "$lane pins above the remap tables and their channel"
}
set buffer_low [[[lindex $buffers 0] getBBox] xMin]
set buffer_high [[[lindex $buffers 1] getBBox] xMax]
foreach group {cprd cpwr} {
  lassign [dict get $spans $group] low high
  expect {$low >= $buffer_low && $high <= $buffer_high} "$group pins above the copy buffers"
}
set sampler [lindex $sampler 0]
expect {[[$sampler getBBox] xMax] == [$core xMax] && [$sampler getOrient] eq "R0"} "sampler flush with the east edge, pins facing west"
foreach fifo $fifos {
  set box [$fifo getBBox]
  expect {[$box yMin] == [$core yMin] && [$fifo getOrient] eq "R0"} "[$fifo getName] flush with the south edge"
  set under {}
  dict for {group span} $spans {
    lassign $span low high
    if {[string match egr* $group] && [centre_x $fifo] >= $low - 10 * $dbu && [centre_x $fifo] <= $high + 10 * $dbu} { lappend under $group }
  }
  expect {[llength $under] == 1} "[$fifo getName] under the pins of [join $under {, }]"
}

# M7 reservation and straps
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set grid_x [[$block findTrackGrid $m7] getGridX]
set track_origin [lindex $grid_x 0]
set track_pitch [expr {[lindex $grid_x 1] - $track_origin}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend blocked [list [$box xMin] [$box xMax]]
}
set blocked [lsort -integer -index 0 $blocked]
set half_width [expr {[$m7 getWidth] / 2}]
set unblocked 0
set reserved 0
set index 0
for {set x $track_origin} {$x <= [$die xMax]} {incr x [expr {$reserved_period * $track_pitch}]} {
  incr reserved
  while {$index < [llength $blocked] && [lindex $blocked $index 1] < $x} { incr index }
  set covered 0
  if {$index < [llength $blocked]} {
    lassign [lindex $blocked $index] low high
    set covered [expr {$low <= max([$die xMin], $x - $half_width) && $high >= min([$die xMax], $x + $half_width)}]
  }
  if {!$covered} { incr unblocked }
}
expect {$reserved > 0 && $unblocked == 0} "$reserved reserved $reserved_layer tracks blocked over the die ($unblocked open)"
set straps 0
set straps_off 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7 || [$box isVia]} continue
      incr straps
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set track [expr {($centre - $track_origin) / double($track_pitch)}]
      if {[$box getDX] > [$m7 getWidth] || abs($track - round($track)) > 0.01 || int(round($track)) % $reserved_period == 0} {
        incr straps_off
      }
    }
  }
}
expect {$straps > 0 && $straps_off == 0} "$straps $reserved_layer straps, one track wide, off the reserved tracks ($straps_off not)"
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [$m7 getRoutingLevel]} { incr above }
    }
  }
}
expect {$above == 0} "nothing above $reserved_layer"

# scan
# Every flop but the reset synchronizers' is a scan flop, and every scan flop and
# clock gate takes scan_en, directly or through the buffers that placement added.
# Repair builds the enable as chains of wire buffers across the core, more than
# 20 deep, so the trace follows up to 100.
proc source_net {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || ![string match BUF* [$master getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set scan_flops 0
set plain_flops {}
set open_enables 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$master getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} {
    if {[string match SDFH* $name]} { incr scan_flops }
    if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable} { incr open_enables }
  } else {
    lappend plain_flops "[$inst getName] ($name)"
  }
}
set asynchronous [llength [lsearch -all $plain_flops "*DFFASRHQN*"]]
expect {$scan_flops > 0 && [llength $plain_flops] <= $synchronizer_flops && $asynchronous == [llength $plain_flops]} \
  "$scan_flops scan flops, [llength $plain_flops] reset synchronizer flops: [join $plain_flops {, }]"
expect {$open_enables == 0} "every scan flop and clock gate on scan_en ($open_enables not)"
expect {$scan_flops <= 16 * $max_chain_length} "$scan_flops flops fit 16 chains of at most $max_chain_length"
puts "not checked: chain order and length, since the chains are stitched after placement"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
