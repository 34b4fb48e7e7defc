# Mastic-ILV netlist of one stage's database without the cells that have no logic

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : [stage_db $stage]}]
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $flow_dir/$stage.v
