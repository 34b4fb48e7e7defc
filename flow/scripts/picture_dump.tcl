# Mastic-ILV: cell outlines by unit, for the layout picture

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)
read_db [stage_db $stage]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $flow_dir/$stage.cells.txt w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set unit [lindex [split [$inst getName] /] 0]
    regsub {\\?\[.*$} $unit {} unit
    if {![string match u_* $unit] && ![string match g_* $unit]} { set unit other }
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
