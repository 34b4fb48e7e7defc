name,figure,value
mastic_ilv,bench_copy_beats_per_cycle,0.93
mastic_ilv,bench_copy_start_wait_cycles,34
mastic_ilv,bench_copy_writes_16_destinations_pace4,164
mastic_ilv,bench_cycles,243792
mastic_ilv,bench_inflight_held_completions,7
mastic_ilv,bench_latency_max_cycles,13
mastic_ilv,bench_latency_min_cycles,12
mastic_ilv,bench_mc_handshake_ready_cycles_max,13
mastic_ilv,bench_r1_pace8_writes_per_256,7.98
mastic_ilv,bench_r2_copy_beats_per_cycle_l100,0.95
mastic_ilv,bench_r2_copy_beats_per_cycle_l140,0.79
mastic_ilv,bench_r2_copy_beats_per_cycle_l200,0.58
mastic_ilv,bench_r3_stream_requests_per_cycle,0.38
mastic_ilv,bench_r3_stream_requests_per_cycle_no_migration,0.38
mastic_ilv,bench_requests_per_cycle,1.98
mastic_ilv,bench_t4_chunks_holding_slots_max,3
mastic_ilv,bench_t6_close_starts,0
mastic_ilv,cell_area_um2,13437.9
mastic_ilv,core_area_um2,33372.1
mastic_ilv,die_area_um2,34981.5
mastic_ilv,excepted_endpoints,648
mastic_ilv,exceptions,19
mastic_ilv,hold_slack_ns,0.005473
mastic_ilv,max_delays_ns,6.193
mastic_ilv,period_ns,0.943
mastic_ilv,setup_slack_ns,-0.009302
mastic_ilv,synth_cells,88257
mastic_ilv,timed_endpoints,61422
mastic_ilv,wire_length_um,784471
