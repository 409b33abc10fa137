name,figure,value
rxsec,bench_ccmp_bytes_per_kcycle,1536
rxsec,bench_ccmp_max_mpdu_bytes_per_kcycle,1387
rxsec,bench_drain_beats_judged,0
rxsec,bench_drain_last_beat_wait,0
rxsec,bench_drain_packets_judged,0
rxsec,bench_lanes,2
rxsec,bench_rx_cut_mpdus,0
rxsec,bench_rx_stall_clean_cycles,1555
rxsec,bench_rx_stall_cycles,1555
rxsec,bench_rx_stall_fill_cycles,0
rxsec,bench_rx_stall_judged_cycles,29540
rxsec,bench_rx_stall_landing_mpdus,2
rxsec,bench_rx_stall_unexplained_cycles,3
rxsec,ccmp_bytes_per_kcycle_per_lane,768
rxsec,cell_area_um2,12118.4
rxsec,core_area_um2,44045.6
rxsec,die_area_um2,45916.5
rxsec,excepted_endpoints,332
rxsec,exceptions,14
rxsec,hold_slack_ns,0.009118
rxsec,max_delays_ns,0.7407
rxsec,period_ns,0.7407
rxsec,power_mw,97.0608
rxsec,setup_slack_ns,0.033429
rxsec,synth_cells,70980
rxsec,timed_endpoints,58788
rxsec,wire_length_um,701316
rxsec_s32,bench_ccmp_bytes_per_kcycle,1538
rxsec_s32,bench_ccmp_max_mpdu_bytes_per_kcycle,1591
rxsec_s32,bench_drain_beats_judged,0
rxsec_s32,bench_drain_last_beat_wait,0
rxsec_s32,bench_drain_packets_judged,0
rxsec_s32,bench_lanes,2
rxsec_s32,bench_rx_cut_mpdus,0
rxsec_s32,bench_rx_stall_clean_cycles,1555
rxsec_s32,bench_rx_stall_cycles,1555
rxsec_s32,bench_rx_stall_fill_cycles,0
rxsec_s32,bench_rx_stall_judged_cycles,29486
rxsec_s32,bench_rx_stall_landing_mpdus,3
rxsec_s32,bench_rx_stall_unexplained_cycles,3
rxsec_s32,ccmp_bytes_per_kcycle_per_lane,769
rxsec_s32,ccmp_max_mpdu_bytes_per_kcycle,1591
rxsec_s32,cell_area_um2,13018.4
rxsec_s32,core_area_um2,55849.6
rxsec_s32,die_area_um2,57953.8
rxsec_s32,excepted_endpoints,332
rxsec_s32,exceptions,14
rxsec_s32,hold_slack_ns,0.012428
rxsec_s32,max_delays_ns,0.7407
rxsec_s32,period_ns,0.7407
rxsec_s32,power_mw,121.194
rxsec_s32,setup_slack_ns,0.019472
rxsec_s32,synth_cells,73793
rxsec_s32,timed_endpoints,62412
rxsec_s32,wire_length_um,898215
