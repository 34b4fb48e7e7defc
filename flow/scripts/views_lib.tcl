# Mastic-ILV timing model of one mode at one corner
# One corner a session: with several loaded, the fast model took the slow corner's
# clock-to-output and hid hold at the top.

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)

read_db [stage_db 6_final]
read_libraries $corner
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
