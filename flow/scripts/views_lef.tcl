# Mastic-ILV abstract for the top: pins, M1 to M6 obstructed whole, M7 on every track
# but the reserved ones
# write_abstract_lef obstructs M7 whole, which would close the reserved tracks to the
# top. Its pins are kept and its obstructions replaced: every M7 track that the block
# may use is obstructed, and every reserved track is left free.

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 6_final]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer $reserved_layer]
set die [$block getDieArea]

set tool_lef $flow_dir/views/${design}_tool.lef
write_abstract_lef -bloat_occupied_layers $tool_lef

# M7 track grid
set grid_x [[$block findTrackGrid $m7] getGridX]
set track_origin [lindex $grid_x 0]
set track_pitch [expr {[lindex $grid_x 1] - $track_origin}]
set half_width [expr {[$m7 getWidth] / 2}]

# M7 pins
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} { lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}

# M7 shapes of signal and supply wires, vias included
set shapes {}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {$via eq "NULL"} continue
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} {
              lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] eq $m7} {
            lappend shapes [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Every M7 track that the block may use is obstructed over the die's height, whatever
# today's wires use, so that the abstract follows only the die, the track grid, the
# reservation and the supply pins, and not the router's choices. A supply pin's span
# is left to the pin on its track. Two neighbouring tracks with the same spans share
# one rectangle.
set tracks [expr {int(([$die xMax] - $half_width - $track_origin) / $track_pitch) + 1}]
set pins_by_track [dict create]
foreach pin $pin_boxes {
  lassign $pin px0 py0 px1 py1
  set first [expr {int(ceil(double($px0 - $half_width - $track_origin) / $track_pitch))}]
  set last [expr {int(floor(double($px1 + $half_width - $track_origin) / $track_pitch))}]
  for {set track $first} {$track <= $last} {incr track} { dict lappend pins_by_track $track [list $py0 $py1] }
}
proc track_spans {track} {
  global pins_by_track die
  set spans [list [list [$die yMin] [$die yMax]]]
  if {![dict exists $pins_by_track $track]} { return $spans }
  foreach pin [lsort -integer -index 0 [dict get $pins_by_track $track]] {
    lassign $pin py0 py1
    set left {}
    foreach span $spans {
      lassign $span y0 y1
      if {$py1 <= $y0 || $py0 >= $y1} { lappend left $span; continue }
      if {$y0 < $py0} { lappend left [list $y0 $py0] }
      if {$py1 < $y1} { lappend left [list $py1 $y1] }
    }
    set spans $left
  }
  return $spans
}
set boxes {}
set used_tracks 0
set run_first -1
set run_spans {}
for {set track 0} {$track <= $tracks} {incr track} {
  set usable [expr {$track < $tracks && $track % $reserved_period != 0}]
  set spans [expr {$usable ? [track_spans $track] : {}}]
  if {$usable} { incr used_tracks }
  if {$run_first >= 0 && (!$usable || $spans ne $run_spans)} {
    set x0 [expr {$track_origin + $run_first * $track_pitch - $half_width}]
    set x1 [expr {$track_origin + ($track - 1) * $track_pitch + $half_width}]
    foreach span $run_spans {
      lassign $span y0 y1
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
    set run_first -1
  }
  if {$usable && $run_first < 0} {
    set run_first $track
    set run_spans $spans
  }
}

# Every M7 shape of the layout lies on an obstructed track or inside a pin; a shape
# on a reserved track stops the abstract.
set period [expr {$reserved_period * $track_pitch}]
set inside 0
set outside 0
foreach shape $shapes {
  lassign $shape x0 y0 x1 y1
  set first [expr {int(ceil(double($x0 - $half_width - $track_origin) / $period))}]
  set track [expr {$track_origin + $first * $period}]
  if {$track - $half_width < $x1 && $track + $half_width > $x0} {
    error "views_lef: M7 shape at x [expr {$x0 / double($dbu)}]-[expr {$x1 / double($dbu)}] on the reserved track at [expr {$track / double($dbu)}]"
  }
  set covered 0
  foreach box [concat $pin_boxes $boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} { set covered 1; break }
  }
  if {!$covered} {
    incr outside
    if {$outside <= 10} { puts "views_lef: M7 shape $shape is covered by no rectangle" }
  }
}
if {$outside} { error "views_lef: $outside M7 shapes of the layout outside the abstract's M7 rectangles" }
puts "views_lef: [llength $shapes] M7 shapes of the layout, all covered; $used_tracks usable M7 tracks, [llength $boxes] M7 obstructions"

# pins from the tool's abstract, then the obstructions
proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
set input [open $tool_lef]
set text [read $input]
close $input
set cut [string first "\n  OBS\n" $text]
if {$cut < 0} { error "views_lef: no OBS in $tool_lef" }
if {[regexp {LAYER M[89] } $text]} { error "views_lef: $tool_lef has a shape on M8 or M9" }

set output [open $flow_dir/views/$design.lef w]
puts $output "# Mastic-ILV abstract, written by flow/scripts/views_lef.tcl from 6_final.odb"
puts $output [string range $text 0 $cut]
puts $output "  OBS"
set die_rect "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $output "    LAYER $layer ;"
  puts $output "      RECT $die_rect ;"
}
puts $output "    LAYER M7 ;"
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
  lassign $box x0 y0 x1 y1
  puts $output "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}
puts $output "  END"
puts $output "END $design\n\nEND LIBRARY"
close $output
file delete $tool_lef
