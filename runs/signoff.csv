name,figure,value
amarante_rct,bench_events_per_kcycle,1000
amarante_rct,bench_nak_latency_cycles,8
amarante_rct,bench_nak_run_events_per_kcycle,585
amarante_rct,bench_nak_wait_max_cycles,1
amarante_rct,bench_naks_dropped_rpl_ready,0
amarante_rct,bench_stream_checkpoints,293
amarante_rct,bench_stream_duplicate_nak_replays,0
amarante_rct,bench_stream_duplicate_naks,7
amarante_rct,bench_stream_in_flight_max,2049
amarante_rct,bench_stream_kept_max,4096
amarante_rct,bench_stream_odd_offsets_passed,26
amarante_rct,bench_stream_packets,131560
amarante_rct,bench_stream_promotions,289
amarante_rct,bench_stream_replays,7
amarante_rct,bench_stream_replays_promoted_mtu1024,2
amarante_rct,bench_stream_replays_promoted_mtu256,1
amarante_rct,bench_stream_timeouts,0
amarante_rct,bench_stream_window_full,36
amarante_rct,bench_stream_window_full_transient,4
amarante_rct,bench_traffic_end_ns,267466
amarante_rct,bench_traffic_start_ns,262466
amarante_rct,bench_trimmed_nak_latency_cycles,8
amarante_rct,cell_area_um2,8007.86
amarante_rct,cell_energy_nj,60.8298
amarante_rct,core_area_um2,35694
amarante_rct,die_area_um2,36532.1
amarante_rct,excepted_endpoints,364
amarante_rct,exceptions,18
amarante_rct,hold_slack_ns,0.013065
amarante_rct,max_delays_ns,2.25
amarante_rct,period_ns,1
amarante_rct,power_mw,73.0144
amarante_rct,setup_slack_ns,0.086643
amarante_rct,synth_cells,33983
amarante_rct,timed_endpoints,50823
amarante_rct,wire_length_um,558320
amarante_rct-eco,bench_events_per_kcycle,1000
amarante_rct-eco,bench_nak_latency_cycles,8
amarante_rct-eco,bench_nak_run_events_per_kcycle,585
amarante_rct-eco,bench_nak_wait_max_cycles,1
amarante_rct-eco,bench_naks_dropped_rpl_ready,0
amarante_rct-eco,bench_stream_checkpoints,306
amarante_rct-eco,bench_stream_duplicate_nak_replays,0
amarante_rct-eco,bench_stream_duplicate_naks,7
amarante_rct-eco,bench_stream_in_flight_max,2049
amarante_rct-eco,bench_stream_kept_max,4096
amarante_rct-eco,bench_stream_odd_offsets_passed,26
amarante_rct-eco,bench_stream_packets,131560
amarante_rct-eco,bench_stream_promotions,302
amarante_rct-eco,bench_stream_replays,7
amarante_rct-eco,bench_stream_replays_promoted_mtu1024,2
amarante_rct-eco,bench_stream_replays_promoted_mtu256,1
amarante_rct-eco,bench_stream_timeouts,0
amarante_rct-eco,bench_stream_window_full,36
amarante_rct-eco,bench_stream_window_full_transient,4
amarante_rct-eco,bench_traffic_end_ns,268946
amarante_rct-eco,bench_traffic_start_ns,262696
amarante_rct-eco,bench_trimmed_nak_latency_cycles,8
amarante_rct-eco,cell_area_um2,7894.97
amarante_rct-eco,cell_power_mw,9.73377
amarante_rct-eco,core_area_um2,35694
amarante_rct-eco,die_area_um2,36532.1
amarante_rct-eco,excepted_endpoints,364
amarante_rct-eco,exceptions,18
amarante_rct-eco,hold_slack_ns,0.013108
amarante_rct-eco,max_delays_ns,1.25
amarante_rct-eco,period_ns,1.25
amarante_rct-eco,power_mw,58.7114
amarante_rct-eco,setup_slack_ns,0.16679
amarante_rct-eco,synth_cells,33965
amarante_rct-eco,timed_endpoints,50819
amarante_rct-eco,wire_length_um,558012
rct_cx,bench_events_per_kcycle,1000
rct_cx,bench_nak_wait_max_cycles,1
rct_cx,bench_naks_dropped_rpl_ready,0
rct_cx,bench_traffic_end_ns,267466
rct_cx,bench_traffic_start_ns,262466
rct_cx,cell_area_um2,354.586
rct_cx,core_area_um2,8422.57
rct_cx,die_area_um2,8823.82
rct_cx,excepted_endpoints,0
rct_cx,exceptions,2
rct_cx,hold_slack_ns,0.004502
rct_cx,period_ns,1
rct_cx,power_mw,20.4543
rct_cx,setup_slack_ns,0.038138
rct_cx,synth_cells,821
rct_cx,timed_endpoints,3246
rct_cx,wire_length_um,51883.3
