# Mastic-ILV functional mode

set_units -time ps -capacitance fF

# clk_fab
create_clock -name clk_fab -period 943 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# clk_mc
create_clock -name clk_mc -period 1250 [get_ports clk_mc]
set_clock_uncertainty -setup 25 [get_clocks clk_mc]
set_clock_uncertainty -hold 8 [get_clocks clk_mc]

# test controls
# test_mode is 0 in operation, so both clock muxes pass the functional clocks and scan_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in operation, so the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# scan_clk only reaches the clock muxes, which test_mode holds on the functional clocks, so its value is never seen.
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_fab clk_mc scan_clk}]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {egr0_* egr1_* egr2_* egr3_*}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk_fab]
set memory [at_mean_arrival clk_mc]

# ingress, north
set ingress_in [get_ports -filter "direction == input" {req0_* req1_*}]
set ingress_out [get_ports -filter "direction == output" {req0_* req1_*}]
set_input_delay {*}$fabric -max 425 $ingress_in
set_input_delay {*}$fabric -min 0 $ingress_in
set_output_delay {*}$fabric -max 425 $ingress_out
set_output_delay {*}$fabric -min 0 $ingress_out

# copy read and copy write, north
set copy_in [get_ports -filter "direction == input" {cprd_* cpwr_*}]
set copy_out [get_ports -filter "direction == output" {cprd_* cpwr_*}]
set_input_delay {*}$fabric -max 377 $copy_in
set_input_delay {*}$fabric -min 0 $copy_in
set_output_delay {*}$fabric -max 377 $copy_out
set_output_delay {*}$fabric -min 0 $copy_out

# AHB, west
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 520 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 520 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# egress, south
set egress_in [get_ports -filter "direction == input" {egr0_* egr1_* egr2_* egr3_*}]
set egress_out [get_ports -filter "direction == output" {egr0_* egr1_* egr2_* egr3_*}]
set_input_delay {*}$memory -max 625 $egress_in
set_input_delay {*}$memory -min 0 $egress_in
set_output_delay {*}$memory -max 625 $egress_out
set_output_delay {*}$memory -min 0 $egress_out

# scan data, west
# Chains 0 to 14 hold clk_fab flops and chain 15 clk_mc flops, each at 40% of its clock.
set fabric_chains {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { lappend fabric_chains "scan_in\[$chain\]" }
set memory_chains {scan_in[15]}
set_input_delay {*}$fabric -max [expr {0.40 * 943}] [get_ports $fabric_chains]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_chains]
set_input_delay {*}$memory -max [expr {0.40 * 1250}] [get_ports $memory_chains]
set_input_delay {*}$memory -min 0 [get_ports $memory_chains]
set fabric_chains [string map {scan_in scan_out} $fabric_chains]
set memory_chains [string map {scan_in scan_out} $memory_chains]
set_output_delay {*}$fabric -max [expr {0.40 * 943}] [get_ports $fabric_chains]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_chains]
set_output_delay {*}$memory -max [expr {0.40 * 1250}] [get_ports $memory_chains]
set_output_delay {*}$memory -min 0 [get_ports $memory_chains]

# resets
set_input_delay {*}$fabric 0 [get_ports rst_fab_n]
set_input_delay {*}$memory 0 [get_ports rst_mc_n]
# rst_fab_n is asynchronous and only clears the fabric reset synchronizer. It is bounded to one clk_fab period, and its release is synchronized, so it has no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_fab_n]
# No hold check on rst_fab_n, whose release is synchronized to clk_fab.
set_false_path -hold -from [get_ports rst_fab_n]
# rst_mc_n is asynchronous and only clears the memory reset synchronizer. It is bounded to one clk_mc period.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_mc_n]
# No hold check on rst_mc_n, whose release is synchronized to clk_mc.
set_false_path -hold -from [get_ports rst_mc_n]

# crossings
# clk_fab and clk_mc are asynchronous, and every crossing ends in a two-flop synchronizer of a Gray count, a handshake flop or a completion count. One clk_fab period bounds the skew between the bits of a Gray count.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_fab] -to [get_clocks clk_mc]
# The same bound from clk_mc into the fabric synchronizers.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_mc] -to [get_clocks clk_fab]
# A synchronizer samples asynchronous data, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_mc]
# Likewise from clk_mc into clk_fab.
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_fab]
