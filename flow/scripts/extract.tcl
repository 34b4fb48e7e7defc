# Mastic-ILV parasitics of the routed layout, for the ECO runs
# Extraction drops the router's patch wires from the database in memory, so it runs in
# a session of its own that writes only the SPEF; the ECO runs read the SPEF into the
# routed database as written by the router. Threshold-voltage swaps change no wire, so
# one extraction serves both ECO runs.

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db 5_route]
read_libraries SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/5_route.spef
