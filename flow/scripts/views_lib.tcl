# Mastic-ILV timing model of one mode at one corner
# One corner a session: with several loaded, the fast model took the slow corner's
# clock-to-output and hid hold at the top.

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)

read_db [stage_db 6_final]
read_libraries $corner
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, as shift
# holds scan_en, so the registers behind the gates had no clock: the shift models of
# backend-19 and before had no arcs on the 9 scan inputs and 8 scan outputs whose
# chain ends are gated, and their clock latency counted the ungated registers only.
# The gates' SE pins are held at 0 instead, which leaves their clocks passing on ENA,
# as scripts/hold_tt.tcl does.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}
read_sdc $flow_dir/views/${design}_$mode.sdc
read_spef $flow_dir/views/${design}_$corner.spef
set_propagated_clock [all_clocks]

set model $flow_dir/views/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model

# generator's note
set file [open $model]
set text [read $file]
close $file
set file [open $model w]
puts $file "/* Mastic-ILV $mode mode at $corner, written by flow/scripts/views_lib.tcl (write_timing_model) from 6_final.odb */"
puts -nonewline $file $text
close $file

# In shift every scan input and output reaches a register of its chain, so each
# must have an arc in the model.
if {$mode eq "shift"} {
  set missing {}
  foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    set pattern "pin\\(\"[string map {[ \\[ ] \\]} $name]\"\\) .\\s*direction : \\w+;\\s*capacitance : \[0-9.\]+;\\s*timing\\(\\)"
    if {![regexp $pattern $text]} { lappend missing $name }
  }
  if {[llength $missing]} {
    file rename -force $model $model.bad
    error "views_lib: no arc on [llength $missing] scan ports in the shift model at $corner: [lrange $missing 0 3]"
  }
  puts "views_lib: every scan port has an arc in the shift model at $corner"
}

