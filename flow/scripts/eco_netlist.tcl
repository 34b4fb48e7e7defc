# Mastic-ILV ECO rst_fab: the patched synthesis as the flow takes it into the floorplan
# The netlist folder uses the flow's stage names, so that flow/scripts/scan.tcl swaps
# the flops of this netlist unchanged. The netlist has no floorplan.

source [file join [file dirname [info script]] settings.tcl]

read_lefs
read_libraries SS
read_verilog $flow_dir/1_synth.v
link_design $design

# synthesis buffers, as flow/scripts/floorplan.tcl removes them
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { lappend port_buffers [sta::find_instance [$inst getName]] }
  }
}
set_dont_touch $port_buffers
remove_buffers
unset_dont_touch $port_buffers

write_db [stage_db 2_2_power]
