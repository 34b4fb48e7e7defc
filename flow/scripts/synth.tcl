# Mastic-ILV synthesis: the stock ORFS steps, with clock gates inferred ahead of flop mapping

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis, one module kept for each unit
# State registers keep the RTL's encoding (-nofsm), so that sign-off can match
# them register by register against the RTL.
synth -nofsm -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -nofsm -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -nofsm -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
renames -wire
opt -purge

# latches
techmap -map $::env(LATCH_MAP_FILE)

# clock gates
# Every set of enabled flops gets the kit's gate. Its test enable is tied low
# here and moved onto scan_en when the flops are swapped for scan flops.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
