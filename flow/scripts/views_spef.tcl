# Mastic-ILV parasitics of the final layout, one SPEF for each timing corner
# The kit has one set of extraction rules, so one extraction serves SS, TT and FF
# and the three files are equal. Extraction drops the router's patch wires from the
# database in memory, so this session writes nothing else.

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 6_final]
read_libraries SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules

foreach corner {SS TT FF} {
  write_spef $flow_dir/views/${design}_$corner.spef
}
