name,figure,value
mastic_ilv,bench_accept_to_fifo_write_cycles,7
mastic_ilv,bench_copy_beats_per_cycle,1
mastic_ilv,bench_copy_shuffle_after_resets_beats_per_cycle,1
mastic_ilv,bench_copy_shuffle_beats_per_cycle,1
mastic_ilv,bench_copy_start_wait_cycles,34
mastic_ilv,bench_copy_writes_16_destinations_pace4,250
mastic_ilv,bench_cycles,235598
mastic_ilv,bench_fab_wait_end_cycles_max,10
mastic_ilv,bench_flip_reads_at_old_place,4
mastic_ilv,bench_inflight_held_completions,7
mastic_ilv,bench_latency_max_cycles,13
mastic_ilv,bench_latency_min_cycles,12
mastic_ilv,bench_mc_handshake_ready_cycles_max,13
mastic_ilv,bench_r1_pace8_writes_per_256,7.98
mastic_ilv,bench_r2_copy_beats_per_cycle_l100,0.99
mastic_ilv,bench_r2_copy_beats_per_cycle_l140,0.8
mastic_ilv,bench_r2_copy_beats_per_cycle_l200,0.58
mastic_ilv,bench_r3_stream_requests_per_cycle,0.38
mastic_ilv,bench_r3_stream_requests_per_cycle_no_migration,0.38
mastic_ilv,bench_requests_per_cycle,2
mastic_ilv,bench_t4_chunks_holding_slots_max,3
mastic_ilv,bench_t6_close_starts,6
mastic_ilv,cell_area_um2,14654.7
mastic_ilv,core_area_um2,33372.1
mastic_ilv,die_area_um2,34981.5
mastic_ilv,excepted_endpoints,650
mastic_ilv,exceptions,19
mastic_ilv,hold_slack_ns,0.000289
mastic_ilv,max_delays_ns,6.193
mastic_ilv,period_ns,0.943
mastic_ilv,power_mw,79.8334
mastic_ilv,setup_slack_ns,0.002547
mastic_ilv,synth_cells,94298
mastic_ilv,timed_endpoints,68128
mastic_ilv,wire_length_um,736696
