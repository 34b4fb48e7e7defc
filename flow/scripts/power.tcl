# Mastic-ILV taps and power grid

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 2_1_floorplan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# taps
# Rows are cut at the macro halos before the taps go in, so no cell sits in a halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# An M7 strap is one track wide, VDD on track 1 and VSS on track 2 of a group of
# three, since track 0 is the top's. pdngen refuses a strap one track from a
# blockage, so each strap is made midway between tracks 1 and 2 and moved onto its
# track, with its vias and pin, once the grid is built. The offset is the centre.
set m7 [[ord::get_db_tech] findLayer M7]
set grid_x [[$block findTrackGrid $m7] getGridX]
set track_pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set track_origin [lindex $grid_x 0]
set core_west [[$block getCoreArea] xMin]
set first_group [expr {int(ceil(double($core_west - $track_origin) / $track_pitch / 3))}]
set midway [expr {$track_origin + 3 * $first_group * $track_pitch + 3 * $track_pitch / 2}]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set m7_offset [expr {($midway - $core_west) / double($dbu)}]
set m7_pitch [expr {$m7_strap_pitch_tracks * $track_pitch / double($dbu)}]
set m7_shift [dict create VDD [expr {-$track_pitch / 2}] VSS [expr {$track_pitch / 2}]]

# M6 straps
# Each M6 strap is centred on a row of the top's M8 straps of its own net, so the
# current fed in where M8 crosses an M7 strap goes straight down the V6 stack below.
# Off a row that current first runs along the one-track M7, at 12.5 ohm/um.
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_width [dict get $m6_strap width]
set m6_pitch [dict get $m6_strap pitch]
set m6_offset [expr {fmod([dict get $top_m8_offset VDD] - $core_south, $m6_pitch)}]
set m6_spacing [expr {fmod([dict get $top_m8_offset VSS] - [dict get $top_m8_offset VDD], $m6_pitch) - $m6_width}]

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -nets VDD -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M7 -nets VSS -width $m7_width -pitch $m7_pitch -offset [expr {$m7_offset + $m7_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own M6-M7 via arrays stand closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# egress FIFO macros
# A FIFO macro draws about 6 mW within 8.4 um of width, and the drop analysis feeds
# each of its M4 pins at the pin's centre. So pairs of M5 straps stand over the middle
# of the macro, in place of the one or two core straps that crossed it.
set fifo_master [[ord::get_db] findMaster fakeregfile_64x64]
set fifo_width [dict get $fifo_m5_strap width]
set fifo_spacing [dict get $fifo_m5_strap spacing]
set fifo_pitch [dict get $fifo_m5_strap pitch]
set fifo_count [dict get $fifo_m5_strap count]
set fifo_offset [expr {[$fifo_master getWidth] / 2.0 / $dbu - ($fifo_count - 1) * $fifo_pitch / 2 - ($fifo_width + $fifo_spacing) / 2}]
define_pdn_grid -name fifo_macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid fifo_macros -layer M5 -width $fifo_width -spacing $fifo_spacing -pitch $fifo_pitch -offset $fifo_offset -number_of_straps $fifo_count
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}

# macro grids
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M7 straps and their vias onto the tracks, with the supply pins on them
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shift [dict get $m7_shift $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getTopLayer] ne $m7} continue
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via [expr {$x + $shift}] $y [$box getWireShapeType]
        odb::dbSBox_destroy $box
      } elseif {[$box getTechLayer] eq $m7} {
        set x0 [expr {[$box xMin] + $shift}]
        set x1 [expr {[$box xMax] + $shift}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 [$box getWireShapeType]
        odb::dbSBox_destroy $box
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m7 $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# Both supplies must reach every placed instance already.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db [stage_db 2_2_power]
