# Mastic-ILV scan clock: scan_clk into both clock muxes, balanced for shift
#
# In shift, scan_clk reaches every flop through the AND gate of each clock mux, so
# both trees form one domain, held to the trees' skew and insertion limits. The
# mux gates are moved beside each mux's output gate. The port buffer drives the
# gate of the mux nearest the port directly, and every other mux gets a buffer
# of its own beside the port, so that the nearest mux's wire carries no other
# branch. The far branch is then padded and sized so that the clk_mc tree's
# window of arrivals sits in the middle of the clk_fab tree's. Only shift passes
# these cells, so the functional trees are not touched.

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 4_1_cts]
read_libraries SS
read_sdc constraints/shift.sdc
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the
# gates' SE pins are held at 0, which passes their clocks on ENA.
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mux gates beside the output gate
# The placer left each mux's AND gate and inverter beside the test ports on the
# west edge, so scan_clk crossed the block once more after the gate (435 ps of
# insertion in shift at SS, backend-5).
set scan_net [$block findNet scan_clk]
set branch_gates {}
foreach mux $clock_muxes port {clk_fab clk_mc} {
  set port_net [[$block findBTerm $port] getNet]
  set output ""
  set branch ""
  set others {}
  foreach inst [$block getInsts] {
    if {![string match $mux/* [$inst getName]]} continue
    set on_port 0
    set on_scan 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $port_net} { set on_port 1 }
      if {[$iterm getNet] eq $scan_net && [$iterm isInputSignal]} { set on_scan 1 }
    }
    if {$on_port} {
      set output $inst
    } elseif {$on_scan} {
      set branch $inst
    } else {
      lappend others $inst
    }
  }
  if {$output eq "" || $branch eq ""} { error "scan_clock: $mux has no output gate on $port or no gate on scan_clk" }
  lassign [centre $output] x y
  foreach inst [concat $branch $others] {
    $inst setLocation [expr {$x - 2 * $dbu}] $y
    $inst setPlacementStatus PLACED
  }
  dict set branch_gates $mux $branch
}
detailed_placement

# port buffer, and a buffer beside it for each mux but the nearest
# Signoff wants a buffer at every digital port, and buffer_ports leaves scan_clk
# out, being under case analysis in func. Repeaters every 50 um along the 100 to
# 170 um to the muxes added 6 ps of insertion at SS instead of saving any. With a
# buffer beside each mux's gate, the clk_fab mux's branch spent 52 ps at SS
# between the port buffer and its gate (backend-16, extracted): the wire on to
# the clk_mc mux hung on the end of its 103 um, and the buffer added a stage.
set branch_pins {}
dict for {mux gate} $branch_gates {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $scan_net} { dict set branch_pins $mux [$iterm getName] }
  }
}
set bterm [$block findBTerm scan_clk]
set box [$bterm getBBox]
set port_x [expr {[$box xCenter] / double($dbu)}]
set port_y [expr {[$box yCenter] / double($dbu)}]
set nearest ""
dict for {mux gate} $branch_gates {
  lassign [centre $gate] x y
  set distance [expr {abs($x / double($dbu) - $port_x) + abs($y / double($dbu) - $port_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $mux
    set nearest_distance $distance
  }
}
insert_buffer -buffer_cell $clock_root_buffer -net scan_clk -buffer_name scan_clk_port_buffer \
  -location [list $port_x $port_y]
set branch_buffers {}
dict for {mux gate} $branch_gates {
  if {$mux eq $nearest} continue
  set pin_name [dict get $branch_pins $mux]
  insert_buffer -buffer_cell $clock_root_buffer -net [[[$block findITerm $pin_name] getNet] getName] \
    -load_pins [get_pins $pin_name] -buffer_name scan_clk_buffer_$mux \
    -location [list $port_x $port_y]
  dict set branch_buffers $mux [[[[$block findITerm $pin_name] getNet] getFirstOutput] getInst]
}
puts [format "scan_clock: port buffer drives the gate of %s, %.1f um away" $nearest $nearest_distance]
detailed_placement
estimate_parasitics -placement

# arrival windows of the two trees in shift
set domain_pins [dict create fab_clk {} mc_clk {}]
foreach pin [all_registers -clock scan_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend domain_pins [clock_root [$iterm getNet]] $pin
}
dict for {root pins} $domain_pins {
  if {![llength $pins]} { error "scan_clock: no register of $root on scan_clk" }
}
proc window {pins} {
  set low inf
  set high -inf
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}
# skew over both trees, then insertion, in ps
proc score {} {
  global domain_pins
  lassign [window [dict get $domain_pins fab_clk]] fab_low fab_high
  lassign [window [dict get $domain_pins mc_clk]] mc_low mc_high
  set low [expr {min($fab_low, $mc_low)}]
  set high [expr {max($fab_high, $mc_high)}]
  set centre_offset [expr {($mc_low + $mc_high - $fab_low - $fab_high) / 2}]
  return [list [expr {$high - $low}] $high $centre_offset]
}
lassign [score] skew insertion offset
puts [format "scan_clock: branch buffer in, skew %.1f ps, insertion %.1f ps, clk_mc centre %+.1f ps from clk_fab's" $skew $insertion $offset]

# pad the far branch while it is the earlier, then size its buffer
# A pad is a small buffer ahead of the mux's AND gate. Only the far branch takes
# pads: one on the nearest mux's branch would give back what driving it directly
# saves (a pad there cost 27 ps in a trial of this script with pads on either
# branch). A pad that leaves the offset no smaller comes out again. Sizes and
# flavours of the branch buffer then trim the offset in steps of a few ps.
set far [lindex [dict keys $branch_buffers] 0]
set pads 0
for {set round 0} {$round < 6} {incr round} {
  lassign [score] skew insertion offset
  if {abs($offset) < $clock_root_pad_estimate_ps / 2.0} break
  # offset is clk_mc's centre less clk_fab's
  set far_early [expr {$far eq "u_mc_clk_mux" ? $offset < 0 : $offset > 0}]
  if {!$far_early} break
  set pin_name [dict get $branch_pins $far]
  lassign [centre [dict get $branch_gates $far]] x y
  set pad scan_clk_pad_[incr pads]
  insert_buffer -buffer_cell $clock_root_pad_buffer -net [[[$block findITerm $pin_name] getNet] getName] \
    -load_pins [get_pins $pin_name] -buffer_name $pad \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  estimate_parasitics -placement
  lassign [score] skew insertion padded_offset
  if {abs($padded_offset) >= abs($offset)} {
    set pad_inst [[[[$block findITerm $pin_name] getNet] getFirstOutput] getInst]
    remove_buffers [get_cells [$pad_inst getName]]
    estimate_parasitics -placement
    incr pads -1
    break
  }
}
lassign [score] skew insertion offset
puts [format "scan_clock: %d pads, skew %.1f ps, insertion %.1f ps, clk_mc centre %+.1f ps" $pads $skew $insertion $offset]

set masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
  foreach flavour {SL L R} {
    set cells [get_lib_cells -quiet */${size}_ASAP7_75t_$flavour]
    if {[llength $cells]} { lappend masters [get_name [lindex $cells 0]] }
  }
}
dict for {mux buffer} $branch_buffers {
  set name [$buffer getName]
  set best [[$buffer getMaster] getName]
  lassign [score] best_skew best_insertion offset
  foreach master $masters {
    replace_cell $name $master
    estimate_parasitics -placement
    lassign [score] skew insertion offset
    if {$skew < $best_skew - 0.05 || (abs($skew - $best_skew) <= 0.05 && $insertion < $best_insertion)} {
      set best $master
      set best_skew $skew
      set best_insertion $insertion
    }
  }
  replace_cell $name $best
  estimate_parasitics -placement
  puts "scan_clock: $mux branch buffer $best"
}

detailed_placement
estimate_parasitics -placement
lassign [score] skew insertion offset
puts [format "scan_clock: shift at SS, skew %.1f ps, insertion %.1f ps, clk_mc centre %+.1f ps from clk_fab's" $skew $insertion $offset]

check_placement -verbose
global_connect
write_db [stage_db 4_1_cts]
