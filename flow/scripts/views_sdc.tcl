# Mastic-ILV constraints of one mode for the top and for the block's timing models
# The block's port budgets count from the mean clock arrival at its registers, which
# the top can't name. Here they count from the clock at the block's port: the mean
# arrival at SS is added to an input delay and taken from an output delay. Setup
# budgets are then exact at SS, and at FF the hold budgets ask for more than the
# block needs, since its clock arrives earlier there.
# Drivers and loads are left to the top's own cells and wires: write_timing_model
# would count a clock port's driving cell into every arc.

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(MODE)
set source_sdc constraints/$mode.sdc

read_db [stage_db 6_final]
read_libraries SS
# The SDC measures the mean clock arrival as it is read, so the parasitics and the
# clock gates' case analysis come first. OpenSTA passes no rising edge through a clock
# gate whose SE is held at 1, as shift holds scan_en, so the gates' SE pins are held at
# 0 instead, which leaves their clocks passing on ENA (as scripts/hold_tt.tcl does);
# without it the mean arrival in shift counted the ungated registers only.
read_spef $flow_dir/views/${design}_SS.spef
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}
set ::clock_tree_built 1
read_sdc $source_sdc

# mean arrival of each clock that a budget counts from
set input [open $source_sdc]
set lines [split [string trimright [read $input]] "\n"]
close $input
set arrivals [dict create]
foreach line $lines {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    dict set arrivals $name [list $clock [format %.1f [mean_clock_arrival $clock]]]
  }
}
if {![dict size $arrivals]} { error "views_sdc: no at_mean_arrival in $source_sdc" }

set output [open $flow_dir/views/${design}_$mode.sdc w]
puts $output "# Mastic-ILV $mode mode for the top, made by flow/scripts/views_sdc.tcl from $source_sdc"
foreach line [lrange $lines 1 end] {
  if {[regexp {^(# drivers and loads|set_driving_cell |set_load |source /opt/signoff/sdc.tcl)} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    lassign [dict get $arrivals $name] clock arrival
    puts $output "# mean arrival of $clock at the block's registers at SS, in ps"
    puts $output "set ${name}_arrival $arrival"
    puts $output "set $name {-clock $clock}"
    continue
  }
  if {[regexp {^(set_(input|output)_delay \{\*\}\$(\w+) (?:-max |-min )?)(\[expr \{([^\}]*)\}\]|[-0-9.]+)( .*)$} $line -> head direction name value formula tail]} {
    if {![dict exists $arrivals $name]} { error "views_sdc: $name in '$line' is no clock arrival" }
    if {$formula eq ""} { set formula $value }
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    set line "$head\[expr {$formula $sign \$${name}_arrival}\]$tail"
  } elseif {[regexp {at_mean_arrival|_delay \{\*\}} $line]} {
    error "views_sdc: unread line '$line' in $source_sdc"
  }
  puts $output $line
}
close $output
puts "views_sdc: $mode, arrivals [dict values $arrivals]"
