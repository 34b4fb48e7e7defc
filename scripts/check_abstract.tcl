# Mastic-ILV abstract against the M7 reservation and the routed layout
# Run from the repository's root: FLOW_DIR=build/flow THREADS=4 [ABSTRACT=file.lef] openroad -exit scripts/check_abstract.tcl
# ABSTRACT defaults to the built view. The LEF is read as text, so that every
# rectangle counts as written. It fails on an M7 rectangle on a reserved track, on any
# shape above M7 in the LEF or the layout, and on an M7 shape of the layout that no M7
# rectangle covers.

source flow/scripts/settings.tcl

set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$flow_dir/views/$design.lef"}]
if {![file exists $abstract]} { error "check_abstract: no $abstract" }
if {![file exists [stage_db 6_final]]} { error "check_abstract: no [stage_db 6_final]" }
read_db [stage_db 6_final]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set die [$block getDieArea]

# LEF rectangles by layer, in database units from the die's corner
set input [open $abstract]
set lines [split [read $input] "\n"]
close $input
set layer ""
set macro ""
set lef_units 0
set rects [dict create]
set unread 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    DATABASE { set lef_units [lindex $words 2] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {[llength $words] != 6 || [lindex $words end] ne ";" || $layer eq ""} {
        incr unread
        puts "check_abstract: unread line: $line"
        continue
      }
      set box {}
      foreach value [lrange $words 1 4] { lappend box [expr {round($value * $dbu)}] }
      lassign $box x0 y0 x1 y1
      dict lappend rects $layer [list [expr {min($x0, $x1) + [$die xMin]}] [expr {min($y0, $y1) + [$die yMin]}] \
        [expr {max($x0, $x1) + [$die xMin]}] [expr {max($y0, $y1) + [$die yMin]}]]
    }
    POLYGON - PATH { incr unread; puts "check_abstract: unread line: $line" }
  }
}
if {$macro ne $design} { error "check_abstract: $abstract has no MACRO $design" }
if {$lef_units != $dbu} { error "check_abstract: $abstract has $lef_units units a micron, the layout $dbu" }
if {![dict exists $rects M7]} { error "check_abstract: $abstract has no M7 rectangle" }
set lef_m7 [dict get $rects M7]

# above M7
set upper_layers {V7 M8 V8 M9}
set upper 0
foreach name $upper_layers {
  if {[dict exists $rects $name]} { incr upper [llength [dict get $rects $name]] }
}

# reserved tracks: every third M7 track from the die origin, one wire wide
set grid_x [[$block findTrackGrid $m7] getGridX]
set track_origin [lindex $grid_x 0]
set track_pitch [expr {[lindex $grid_x 1] - $track_origin}]
set period [expr {$reserved_period * $track_pitch}]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved [expr {int(([$die xMax] - $track_origin) / $period) + 1}]
set on_reserved 0
foreach rect $lef_m7 {
  lassign $rect x0 y0 x1 y1
  set first [expr {int(ceil(double($x0 - $half_width - $track_origin) / $period))}]
  set track [expr {$track_origin + $first * $period}]
  if {$track - $half_width < $x1 && $track + $half_width > $x0} {
    incr on_reserved
    if {$on_reserved <= 10} {
      puts [format "check_abstract: M7 rectangle %.3f %.3f %.3f %.3f on the reserved track at x %.3f" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$track / double($dbu)}]]
    }
  }
}

# LEF M7 rectangles by the tracks they touch
set by_track [dict create]
foreach rect $lef_m7 {
  lassign $rect x0 y0 x1 y1
  set first [expr {int(floor(double($x0 - $track_origin) / $track_pitch))}]
  set last [expr {int(floor(double($x1 - $track_origin) / $track_pitch))}]
  for {set track $first} {$track <= $last} {incr track} { dict lappend by_track $track $rect }
}

# What is left of each piece once the rectangle is taken away
proc subtract {pieces rect} {
  lassign $rect rx0 ry0 rx1 ry1
  set left {}
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    if {$rx0 >= $px1 || $rx1 <= $px0 || $ry0 >= $py1 || $ry1 <= $py0} {
      lappend left $piece
      continue
    }
    if {$px0 < $rx0} { lappend left [list $px0 $py0 $rx0 $py1] }
    if {$rx1 < $px1} { lappend left [list $rx1 $py0 $px1 $py1] }
    set mx0 [expr {max($px0, $rx0)}]
    set mx1 [expr {min($px1, $rx1)}]
    if {$py0 < $ry0} { lappend left [list $mx0 $py0 $mx1 $ry0] }
    if {$ry1 < $py1} { lappend left [list $mx0 $ry1 $mx1 $py1] }
  }
  return $left
}

set shapes 0
set uncovered 0
proc cover {x0 y0 x1 y1 what} {
  global by_track track_origin track_pitch shapes uncovered dbu
  incr shapes
  set pieces [list [list $x0 $y0 $x1 $y1]]
  set first [expr {int(floor(double($x0 - $track_origin) / $track_pitch))}]
  set last [expr {int(floor(double($x1 - $track_origin) / $track_pitch))}]
  for {set track $first} {$track <= $last && [llength $pieces]} {incr track} {
    if {![dict exists $by_track $track]} continue
    foreach rect [dict get $by_track $track] {
      set pieces [subtract $pieces $rect]
      if {![llength $pieces]} break
    }
  }
  if {[llength $pieces]} {
    incr uncovered
    if {$uncovered <= 10} {
      puts [format "check_abstract: %s at %.3f %.3f %.3f %.3f is not covered" $what \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
}

# signal wires and their vias
set layout_upper 0
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {$via eq "NULL"} continue
        if {[[$via getTopLayer] getName] in $upper_layers} { incr layout_upper }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            cover [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] "via of [$net getName]"
          }
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        cover [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "wire of [$net getName]"
      } elseif {[[$shape getTechLayer] getName] in $upper_layers} {
        incr layout_upper
      }
    }
  }
}

# supply wires and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getTopLayer] getName] in $upper_layers} { incr layout_upper }
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] eq $m7} {
            cover [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}] "supply via of [$net getName]"
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        cover [$box xMin] [$box yMin] [$box xMax] [$box yMax] "supply wire of [$net getName]"
      } elseif {[[$box getTechLayer] getName] in $upper_layers} {
        incr layout_upper
      }
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} { cover [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]" }
      if {[[$box getTechLayer] getName] in $upper_layers} { incr layout_upper }
    }
  }
}

puts "check_abstract: $abstract, [llength $lef_m7] M7 rectangles, $reserved reserved tracks, $shapes M7 shapes of the layout"
puts "check_abstract: $on_reserved M7 rectangles on a reserved track, $upper LEF shapes above M7, $uncovered layout shapes not covered, $unread unread lines"
puts "check_abstract: $layout_upper shapes of the layout above M7"
if {!$shapes} { error "check_abstract: [stage_db 6_final] has no M7 shape" }
if {$on_reserved || $upper || $uncovered || $unread || $layout_upper} {
  puts "check_abstract: FAIL"
  exit 1
}
puts "check_abstract: PASS"
