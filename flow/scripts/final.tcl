# Mastic-ILV final database: fill, supplies, the database, DEF and netlist for the stream-out

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 5_4_unbuffer]
set block [ord::get_db_block]

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db [stage_db 6_final]
write_def $flow_dir/6_final.def

# netlist without the cells that have no logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $flow_dir/6_final.v
