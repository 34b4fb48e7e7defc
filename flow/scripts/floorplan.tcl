# Mastic-ILV floorplan: outline, macros, pins and the M7 reservation

source [file join [file dirname [info script]] settings.tcl]

read_lefs
read_libraries SS
read_verilog $flow_dir/1_synth.v
link_design $design
read_sdc constraints/flow.sdc

# synthesis buffers
# ABC's mapping ends in fanout buffering without placement (11,092 buffers,
# 801 um2 or 6% of the cell area in backend-13's netlist), which is timing repair
# before any cell has a place. They are removed here, and global placement's
# repair_design buffers each net to the Liberty limits where its loads lie: in
# trial-util-1 utilization at entry to placement went from 56.6% to 53.1%, and
# the placed and repaired area from 13,737.6 to 13,625.4 um2. A buffer on a port's
# net stays: scan_out is tied low through its port buffer until the chains are
# stitched, and buffer_ports gives no buffer to a tied output.
set port_buffers {}
set synthesis_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { set on_port 1 }
  }
  if {$on_port} { lappend port_buffers [sta::find_instance [$inst getName]] } else { incr synthesis_buffers }
}
set_dont_touch $port_buffers
remove_buffers
unset_dont_touch $port_buffers
set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} { incr left }
}
foreach port {scan_out*} {
  foreach bterm [get_ports $port] {
    set driver [[[[ord::get_db_block] findBTerm [get_full_name $bterm]] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "floorplan: [get_full_name $bterm] lost its port buffer"
    }
  }
}
set synthesis_buffers [expr {$synthesis_buffers - ($left - [llength $port_buffers])}]
puts "floorplan: $synthesis_buffers synthesis buffers removed, [llength $port_buffers] on ports kept, [expr {$left - [llength $port_buffers]}] others left by remove_buffers"

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow nets from a set of instance pins, forwards or backwards through any cell,
# and return {port depth} for every top port reached, at its first depth.
proc ports_reached {iterms forward {max_depth 16}} {
  set nets {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen [dict create]
  set found [dict create]
  for {set depth 1} {$depth <= $max_depth && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set name [$net getName]
      if {[dict exists $seen $name] || [$net getSigType] ne "SIGNAL"} continue
      dict set seen $name 1
      foreach bterm [$net getBTerms] {
        if {![dict exists $found [$bterm getName]]} { dict set found [$bterm getName] $depth }
      }
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The first depth at which any port matching a pattern is reached.
proc depth_of {found pattern} {
  set best 1000
  dict for {port depth} $found {
    if {[string match $pattern $port] && $depth < $best} { set best $depth }
  }
  return $best
}

proc macro_pins {inst pattern} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} { lappend pins $iterm }
  }
  return $pins
}

# macros by master
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
}
foreach {master count} {fakeram_256x128 2 fakeram7_64x256 2 fakeram_256x64 1 fakeregfile_64x64 4} {
  if {![dict exists $macros $master] || [llength [dict get $macros $master]] != $count} {
    error "floorplan: expected $count instances of $master"
  }
}

# remap table copies: the lane whose descriptor reaches the address pins first
set tables {}
foreach inst [dict get $macros fakeram_256x128] {
  set found [ports_reached [macro_pins $inst addr_in*] 0]
  lappend tables [list [depth_of $found req0_desc*] [depth_of $found req1_desc*] [$inst getName] $inst]
  puts "floorplan: [$inst getName] address from req0_desc at depth [depth_of $found req0_desc*], req1_desc at [depth_of $found req1_desc*]"
}
set tables [lsort -index 2 $tables]
lassign [lindex $tables 0] lane0_of_first lane1_of_first
if {$lane0_of_first > $lane1_of_first} { set tables [lreverse $tables] }
set table_lane0 [lindex $tables 0 3]
set table_lane1 [lindex $tables 1 3]
if {[lindex $tables 0 0] >= 1000 || [lindex $tables 1 1] >= 1000} {
  error "floorplan: no request descriptor reaches a remap table's address"
}

# egress FIFOs: the egress port that each read port reaches
set fifos [dict create]
foreach inst [dict get $macros fakeregfile_64x64] {
  set found [ports_reached [macro_pins $inst rdata_out*] 1]
  set best {1000 -1}
  foreach port {0 1 2 3} {
    set depth [depth_of $found "egr${port}_req*"]
    if {$depth < [lindex $best 0]} { set best [list $depth $port] }
  }
  set port [lindex $best 1]
  if {$port < 0 || [dict exists $fifos $port]} { error "floorplan: [$inst getName] reaches no egress port of its own" }
  dict set fifos $port $inst
}

# copy buffers: both take cprd_data, in name order
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros fakeram7_64x256]]
foreach inst $buffers {
  set found [ports_reached [macro_pins $inst wd_in*] 0]
  if {[depth_of $found cprd_data*] >= 1000} { error "floorplan: cprd_data does not reach [$inst getName]" }
}
set sampler [lindex [dict get $macros fakeram_256x64] 0]

# macro placement, lower-left corners in core coordinates
# The west copy of each pair is mirrored so that both face the channel between them.
# The macros' M4 pins are 24 nm squares on a 48 nm pitch. A pin off the M4 tracks
# has no access point where an M5 strap covers it and no M3 track crosses it, which
# stopped the detailed router, so each macro's y snaps down to the M4 pitch and row grid.
proc place {inst x y orientation} {
  global core_margin macro_y_grid
  set x [expr {$core_margin + $x}]
  set y [expr {floor(($core_margin + $y) / $macro_y_grid + 1e-6) * $macro_y_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  [$inst getMaster] getName
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
}
set table_width 16.72
set table_height 84.0
set buffer_width 33.25
set buffer_height 46.8
set sampler_width 16.72
set sampler_height 42.0
set table_west $ahb_strip
set table_east [expr {$table_west + $table_width + $table_channel}]
set buffer_east [expr {$core_width - $buffer_width}]
set buffer_west [expr {$buffer_east - $buffer_channel - $buffer_width}]
set sampler_y [expr {$core_height - $buffer_height - 2 * $macro_halo - $sampler_height}]

place $table_lane0 $table_west [expr {$core_height - $table_height}] MY
place $table_lane1 $table_east [expr {$core_height - $table_height}] R0
place [lindex $buffers 0] $buffer_west [expr {$core_height - $buffer_height}] MY
place [lindex $buffers 1] $buffer_east [expr {$core_height - $buffer_height}] R0
place $sampler [expr {$core_width - $sampler_width}] $sampler_y R0
foreach port {0 1 2 3} {
  place [dict get $fifos $port] [lindex $fifo_slots $port] 0 R0
}

# macros must not overlap or leave the core
set placed [dict values [dict map {master insts} $macros {set insts}]]
set placed [concat {*}$placed]
set core [$block getCoreArea]
foreach a $placed {
  set box [$a getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$a getName] leaves the core"
  }
  foreach b $placed {
    if {[$a getName] >= [$b getName]} continue
    set other [$b getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "floorplan: [$a getName] overlaps [$b getName]"
    }
  }
}

# every macro signal pin centred on an M4 track
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
foreach inst $placed {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] lies off the M4 tracks"
    }
  }
}

# pins
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  if {![llength $names]} { error "floorplan: no port matches $args" }
  return $names
}
proc edge_range {edge from to} {
  global core_margin
  return "$edge:[expr {$core_margin + $from}]-[expr {$core_margin + $to}]"
}
set table_channel_middle [expr {$table_west + $table_width + $table_channel / 2}]
set buffer_channel_middle [expr {$buffer_west + $buffer_width + $buffer_channel / 2}]
set_io_pin_constraint -pin_names [ports req0_*] -region [edge_range top $table_west $table_channel_middle]
set_io_pin_constraint -pin_names [ports req1_*] -region [edge_range top $table_channel_middle [expr {$table_east + $table_width}]]
set_io_pin_constraint -pin_names [ports clk_fab] -region [edge_range top [expr {$table_east + $table_width}] $buffer_west]
set_io_pin_constraint -pin_names [ports cprd_*] -region [edge_range top $buffer_west $buffer_channel_middle]
set_io_pin_constraint -pin_names [ports cpwr_*] -region [edge_range top $buffer_channel_middle $core_width]
foreach port {0 1 2 3} {
  set slot [lindex $fifo_slots $port]
  set_io_pin_constraint -pin_names [ports egr${port}_*] -region [edge_range bottom [expr {$slot - 10}] [expr {$slot + 18}]]
}
set_io_pin_constraint -pin_names [ports clk_mc rst_mc_n] -region [edge_range bottom [expr {[lindex $fifo_slots 1] + 18}] [expr {[lindex $fifo_slots 2] - 10}]]
set_io_pin_constraint -pin_names [ports ahb_* scan_* test_mode rst_fab_n] -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# M7 reservation
# Every third M7 track, counted from the die origin, carries the top's NoC wires.
# Each is blocked over the whole die at the width of one wire.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set track_grid [$block findTrackGrid $layer]
set x_origin [lindex [$track_grid getGridX] 0]
set x_pitch [expr {[lindex [$track_grid getGridX] 1] - $x_origin}]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set x $x_origin} {$x <= [$die xMax]} {incr x [expr {$reserved_period * $x_pitch}]} {
  set low [expr {max([$die xMin], $x - $half_width)}]
  set high [expr {min([$die xMax], $x + $half_width)}]
  odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
  incr reserved
}
puts "floorplan: $reserved reserved $reserved_layer tracks, pitch [expr {$reserved_period * $x_pitch / double($dbu)}] um"

write_db [stage_db 2_1_floorplan]
