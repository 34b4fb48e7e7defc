# Mastic-ILV global placement

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 2_3_scan]
read_libraries SS
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Timing-driven placement repairs the whole netlist at each of its steps, which
# took over 14 minutes for the first step alone at 90,000 cells, so placement is
# driven by wire length and timing is repaired after the clock tree.
# the tracker's box (settings.tcl), for global placement only
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block tracker_region]
lassign [lmap v $tracker_region {expr {round($v * $dbu)}}] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region tracker_region]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_tracker/* [$inst getName]]} { $group addInst $inst; incr members }
}
puts "global_place: $members tracker cells held to the box $tracker_region"
global_placement -density $place_density
foreach inst [$group getInsts] { $group removeInst $inst }
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# electrical repair
# Synthesis leaves high-fanout nets such as the internal resets on one small
# driver, which reads as nanoseconds of slew. Ports get their own buffers and
# every net is buffered to the Liberty limits before timing is judged.
set_dont_use $dont_use_cells
estimate_parasitics -placement
buffer_ports
repair_design

# registers at the SRAM pins
# A flop that drives an SRAM input is moved next to its pin, outside the halo, so the
# input needs the least hold delay. Detailed placement then finds it a legal site.
# The flop's QN usually reaches the pin through an inverter or a buffer, which moves with it.
proc sram_driver {net} {
  set path {}
  for {set step 0} {$step < 3} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} { return [linsert $path 0 $inst] }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { lappend inputs $other }
    }
    if {[llength $inputs] != 1 || [llength [$net getITerms]] > 2} { return {} }
    lappend path $inst
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

set halo [expr {round($macro_halo * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set west [string match {R0} [$macro getOrient]]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set path [sram_driver $net]
    if {![llength $path]} continue
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {$west ? [$box xMin] - $halo : [$box xMax] + $halo}]
    foreach inst $path {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$west ? $x - $width : $x}] $y
      set x [expr {$west ? $x - $width : $x + $width}]
    }
    incr moved
  }
}
puts "global_place: $moved SRAM drivers moved to their pins"

write_db [stage_db 3_1_global_place]
