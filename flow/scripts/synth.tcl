# Mastic-ILV synthesis: the stock ORFS steps, with clock gates inferred ahead of flop mapping

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis, one module kept for each unit
# State registers keep the RTL's encoding (-nofsm), so that sign-off can match
# them register by register against the RTL.
synth -nofsm -run :coarse
yosys proc

# register names
# Every register is kept, so that equal registers are not merged, and its output
# wire is marked, so that the flop is named after the register and not after the
# net of the parent that it drives. A merged register is known only by its net's
# name, which the back end's buffers take away (58 RTL registers without a
# partner in backend-5's final netlist, against 16 in the synthesized one).
yosys setattr -set keep 1 t:\$*dff*
yosys setattr -set rtl_register 1 t:\$*dff* {%co:+[Q]} w:* %i
synth -nofsm -run coarse:fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -nofsm -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -nofsm -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:*DFF*
yosys setattr -unset rtl_register w:*
opt_expr
opt_clean -purge

# latches
techmap -map $::env(LATCH_MAP_FILE)

# clock gates
# Every set of enabled flops gets the kit's gate. Its test enable is tied low
# here and moved onto scan_en when the flops are swapped for scan flops.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE

# flops
# No opt_merge from here on, since merged registers lose their names.
yosys setattr -unset keep t:*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt_expr
opt_clean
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
