# Mastic-ILV ECO rst_fab: what the patch changed, final database against the start

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 6_final]
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start [[$start_db getChip] getBlock]

proc logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} && ![string match DECAP* [$master getName]]}]
}
# A wire counts as changed when its length or its number of shapes differ.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return "[$wire length] [$wire count]"
}

set added 0
set removed 0
set moved 0
set resized 0
set fill_changed 0
foreach inst [$block getInsts] {
  set old [$start findInst [$inst getName]]
  if {$old eq "NULL"} {
    if {[logic $inst]} { incr added } else { incr fill_changed }
    continue
  }
  if {[$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient]} { incr moved }
  if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} { incr resized }
}
foreach inst [$start getInsts] {
  if {[$block findInst [$inst getName]] eq "NULL"} {
    if {[logic $inst]} { incr removed } else { incr fill_changed }
  }
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old [$start findNet [$net getName]]
  if {$old eq "NULL"} { incr new_nets; incr rerouted; continue }
  if {[wire_key $old] ne [wire_key $net]} { incr rerouted }
}
set markers 0
if {[file exists $flow_dir/eco_3_route.drc.rpt]} {
  set file [open $flow_dir/eco_3_route.drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $file
}

set output [open $flow_dir/eco_figures.txt w]
foreach {name value} [list cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
    nets_rerouted $rerouted nets_new $new_nets fill_cells_changed $fill_changed router_markers $markers] {
  puts $output "$name $value"
  puts "eco_figures: $name $value"
}
close $output
