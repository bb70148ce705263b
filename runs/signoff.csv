name,figure,value
pickerel_xmux,bench_behind_edge_single_words_emitted_parity0,20
pickerel_xmux,bench_behind_edge_single_words_emitted_parity1,20
pickerel_xmux,bench_behind_edge_single_words_sent_parity0,20
pickerel_xmux,bench_behind_edge_single_words_sent_parity1,20
pickerel_xmux,bench_checked_replies,63
pickerel_xmux,bench_checked_words,5538
pickerel_xmux,bench_cycles,1532
pickerel_xmux,bench_fullrate_lost_words,0
pickerel_xmux,bench_gain_draws,12
pickerel_xmux,bench_lane_pin_to_output_cycles,15
pickerel_xmux,bench_lane_pin_to_output_cycles_draw0,15
pickerel_xmux,bench_lane_pin_to_output_cycles_draw1,15
pickerel_xmux,bench_lane_pin_to_output_cycles_draw2,15
pickerel_xmux,bench_lane_pin_to_output_cycles_draw3,15
pickerel_xmux,bench_min_delay_latency_cycles,9
pickerel_xmux,bench_min_delay_latency_cycles_draw0,9
pickerel_xmux,bench_min_delay_latency_cycles_draw1,9
pickerel_xmux,bench_min_delay_latency_cycles_draw2,9
pickerel_xmux,bench_min_delay_latency_cycles_draw3,9
pickerel_xmux,bench_min_delay_latency_smallest_cycles,8
pickerel_xmux,bench_min_delay_latency_smallest_cycles_draw0,8
pickerel_xmux,bench_min_delay_latency_smallest_cycles_draw1,8
pickerel_xmux,bench_min_delay_latency_smallest_cycles_draw2,8
pickerel_xmux,bench_min_delay_latency_smallest_cycles_draw3,8
pickerel_xmux,bench_min_delay_latency_words,1212
pickerel_xmux,bench_min_delay_latency_words_draw0,341
pickerel_xmux,bench_min_delay_latency_words_draw1,341
pickerel_xmux,bench_min_delay_latency_words_draw2,341
pickerel_xmux,bench_min_delay_latency_words_draw3,372
pickerel_xmux,bench_overflow_checked_replies,22
pickerel_xmux,bench_overflow_lane0_lost_words,15
pickerel_xmux,bench_overflow_lane10_lost_words,14
pickerel_xmux,bench_overflow_lane1_lost_words,5
pickerel_xmux,bench_overflow_lane2_lost_words,15
pickerel_xmux,bench_overflow_lane3_lost_words,5
pickerel_xmux,bench_overflow_lane4_lost_words,5
pickerel_xmux,bench_overflow_lane5_lost_words,14
pickerel_xmux,bench_overflow_lane6_lost_words,5
pickerel_xmux,bench_overflow_lane7_lost_words,13
pickerel_xmux,bench_overflow_lane8_lost_words,14
pickerel_xmux,bench_overflow_lane9_lost_words,5
pickerel_xmux,bench_overflow_lost_words,110
pickerel_xmux,bench_overload_burst_emitted,287
pickerel_xmux,bench_overload_burst_sector_drops,0
pickerel_xmux,bench_overload_burst_staging_overflows,0
pickerel_xmux,bench_overload_burst_words,287
pickerel_xmux,bench_overload_flood_executed,264
pickerel_xmux,bench_overload_flood_staging_overflows,456
pickerel_xmux,bench_overload_flood_words,720
pickerel_xmux,bench_presence_ladder_absent,35
pickerel_xmux,bench_presence_ladder_present,141
pickerel_xmux,bench_reply_queue_answered,12
pickerel_xmux,bench_reply_queue_drops,8
pickerel_xmux,bench_restart_ladder_absent,28
pickerel_xmux,bench_restart_ladder_present,44
pickerel_xmux,bench_sector_sweep_disable_crossings_beat0_only,13
pickerel_xmux,bench_sector_sweep_disable_crossings_none,284
pickerel_xmux,bench_sector_sweep_disable_crossings_whole,93
pickerel_xmux,bench_sector_sweep_disable_delay_write_pairs,6
pickerel_xmux,bench_sector_sweep_disable_first_missing_beat_at_10,5
pickerel_xmux,bench_sector_sweep_disable_first_missing_beat_at_11,5
pickerel_xmux,bench_sector_sweep_disable_first_missing_beat_at_8,29
pickerel_xmux,bench_sector_sweep_disable_first_missing_beat_at_9,11
pickerel_xmux,bench_sectors_disable_crossings_beat0_only,0
pickerel_xmux,bench_sectors_disable_crossings_none,67
pickerel_xmux,bench_sectors_disable_crossings_whole,26
pickerel_xmux,bench_sectors_disable_delay_write_pairs,0
pickerel_xmux,bench_sectors_disable_first_missing_beat_at_8,15
pickerel_xmux,bench_skew2_lane6_8beats_lost_words,0
pickerel_xmux,bench_skew3_lane1_8beats_lost_words,0
pickerel_xmux,bench_skew4_lane9_8beats_lost_words,0
pickerel_xmux,bench_skew_beyond_lane_errors,29
pickerel_xmux,bench_skew_beyond_lost_words,0
pickerel_xmux,bench_slip_extra_after_first_word,0
pickerel_xmux,bench_slip_framing_faults,11
pickerel_xmux,bench_slip_lane_errors,84
pickerel_xmux,bench_slip_lost_words,91
pickerel_xmux,bench_stopped_clock_lane4_errors,9
pickerel_xmux,bench_stopped_clock_lane5_errors,9
pickerel_xmux,bench_stopped_clock_lane6_errors,9
pickerel_xmux,bench_stopped_clock_lane7_errors,9
pickerel_xmux,bench_workload_data_words,3462
pickerel_xmux,bench_workload_duplicate_copies,138
pickerel_xmux,bench_workload_end_ns,12225
pickerel_xmux,bench_workload_start_ns,5239
pickerel_xmux,cell_area_um2,769044
pickerel_xmux,core_area_um2,8.98104e+06
pickerel_xmux,die_area_um2,9.12216e+06
pickerel_xmux,excepted_endpoints,644
pickerel_xmux,exceptions,19
pickerel_xmux,hold_slack_ns,0.149508
pickerel_xmux,max_delays_ns,49.98
pickerel_xmux,period_ns,9.98
pickerel_xmux,power_mw,317.135
pickerel_xmux,setup_slack_ns,0.116144
pickerel_xmux,synth_cells,47014
pickerel_xmux,timed_endpoints,56975
pickerel_xmux,wire_length_um,7.02605e+06
pickerel_xmux_sector_enables,bench_checked_replies,63
pickerel_xmux_sector_enables,bench_checked_words,5538
pickerel_xmux_sector_enables,bench_cycles,1532
pickerel_xmux_sector_enables,bench_fullrate_lost_words,0
pickerel_xmux_sector_enables,bench_lane_pin_to_output_cycles,15
pickerel_xmux_sector_enables,bench_lane_pin_to_output_cycles_draw0,15
pickerel_xmux_sector_enables,bench_lane_pin_to_output_cycles_draw1,15
pickerel_xmux_sector_enables,bench_lane_pin_to_output_cycles_draw2,15
pickerel_xmux_sector_enables,bench_lane_pin_to_output_cycles_draw3,15
pickerel_xmux_sector_enables,bench_min_delay_latency_cycles,9
pickerel_xmux_sector_enables,bench_min_delay_latency_cycles_draw0,9
pickerel_xmux_sector_enables,bench_min_delay_latency_cycles_draw1,9
pickerel_xmux_sector_enables,bench_min_delay_latency_cycles_draw2,9
pickerel_xmux_sector_enables,bench_min_delay_latency_cycles_draw3,9
pickerel_xmux_sector_enables,bench_min_delay_latency_smallest_cycles,8
pickerel_xmux_sector_enables,bench_min_delay_latency_smallest_cycles_draw0,8
pickerel_xmux_sector_enables,bench_min_delay_latency_smallest_cycles_draw1,8
pickerel_xmux_sector_enables,bench_min_delay_latency_smallest_cycles_draw2,8
pickerel_xmux_sector_enables,bench_min_delay_latency_smallest_cycles_draw3,8
pickerel_xmux_sector_enables,bench_min_delay_latency_words,1212
pickerel_xmux_sector_enables,bench_min_delay_latency_words_draw0,341
pickerel_xmux_sector_enables,bench_min_delay_latency_words_draw1,341
pickerel_xmux_sector_enables,bench_min_delay_latency_words_draw2,341
pickerel_xmux_sector_enables,bench_min_delay_latency_words_draw3,372
pickerel_xmux_sector_enables,bench_overload_burst_emitted,287
pickerel_xmux_sector_enables,bench_overload_burst_sector_drops,0
pickerel_xmux_sector_enables,bench_overload_burst_staging_overflows,0
pickerel_xmux_sector_enables,bench_overload_burst_words,287
pickerel_xmux_sector_enables,bench_overload_flood_executed,264
pickerel_xmux_sector_enables,bench_overload_flood_staging_overflows,456
pickerel_xmux_sector_enables,bench_overload_flood_words,720
pickerel_xmux_sector_enables,bench_presence_ladder_absent,35
pickerel_xmux_sector_enables,bench_presence_ladder_present,141
pickerel_xmux_sector_enables,bench_reply_queue_answered,12
pickerel_xmux_sector_enables,bench_reply_queue_drops,8
pickerel_xmux_sector_enables,bench_restart_ladder_absent,28
pickerel_xmux_sector_enables,bench_restart_ladder_present,44
pickerel_xmux_sector_enables,bench_sector_sweep_disable_crossings_beat0_only,13
pickerel_xmux_sector_enables,bench_sector_sweep_disable_crossings_none,284
pickerel_xmux_sector_enables,bench_sector_sweep_disable_crossings_whole,93
pickerel_xmux_sector_enables,bench_sector_sweep_disable_delay_write_pairs,6
pickerel_xmux_sector_enables,bench_sector_sweep_disable_first_missing_beat_at_10,5
pickerel_xmux_sector_enables,bench_sector_sweep_disable_first_missing_beat_at_11,5
pickerel_xmux_sector_enables,bench_sector_sweep_disable_first_missing_beat_at_8,29
pickerel_xmux_sector_enables,bench_sector_sweep_disable_first_missing_beat_at_9,11
pickerel_xmux_sector_enables,bench_sectors_disable_crossings_beat0_only,0
pickerel_xmux_sector_enables,bench_sectors_disable_crossings_none,34
pickerel_xmux_sector_enables,bench_sectors_disable_crossings_whole,8
pickerel_xmux_sector_enables,bench_sectors_disable_delay_write_pairs,0
pickerel_xmux_sector_enables,bench_sectors_disable_first_missing_beat_at_8,3
pickerel_xmux_sector_enables,bench_skew2_lane6_8beats_lost_words,73
pickerel_xmux_sector_enables,bench_skew3_lane1_8beats_lost_words,117
pickerel_xmux_sector_enables,bench_skew4_lane9_8beats_lost_words,110
pickerel_xmux_sector_enables,bench_skew_beyond_lane_errors,439
pickerel_xmux_sector_enables,bench_skew_beyond_lost_words,300
pickerel_xmux_sector_enables,bench_stopped_clock_lane4_errors,9
pickerel_xmux_sector_enables,bench_stopped_clock_lane5_errors,9
pickerel_xmux_sector_enables,bench_stopped_clock_lane6_errors,9
pickerel_xmux_sector_enables,bench_stopped_clock_lane7_errors,9
pickerel_xmux_sector_enables,bench_workload_data_words,3462
pickerel_xmux_sector_enables,bench_workload_duplicate_copies,138
pickerel_xmux_sector_enables,bench_workload_end_ns,12225
pickerel_xmux_sector_enables,bench_workload_start_ns,5239
pickerel_xmux_sector_enables,cell_area_um2,771127
pickerel_xmux_sector_enables,core_area_um2,8.98104e+06
pickerel_xmux_sector_enables,die_area_um2,9.12216e+06
pickerel_xmux_sector_enables,excepted_endpoints,652
pickerel_xmux_sector_enables,exceptions,19
pickerel_xmux_sector_enables,hold_slack_ns,0.13777
pickerel_xmux_sector_enables,max_delays_ns,49.98
pickerel_xmux_sector_enables,period_ns,9.98
pickerel_xmux_sector_enables,power_mw,313.24
pickerel_xmux_sector_enables,setup_slack_ns,0.054792
pickerel_xmux_sector_enables,synth_cells,46416
pickerel_xmux_sector_enables,timed_endpoints,56909
pickerel_xmux_sector_enables,wire_length_um,7.19737e+06
pickerel_xmux_spares,bench_behind_edge_single_words_emitted_parity0,20
pickerel_xmux_spares,bench_behind_edge_single_words_emitted_parity1,20
pickerel_xmux_spares,bench_behind_edge_single_words_sent_parity0,20
pickerel_xmux_spares,bench_behind_edge_single_words_sent_parity1,20
pickerel_xmux_spares,bench_checked_replies,63
pickerel_xmux_spares,bench_checked_words,5538
pickerel_xmux_spares,bench_cycles,1532
pickerel_xmux_spares,bench_fullrate_lost_words,0
pickerel_xmux_spares,bench_gain_draws,12
pickerel_xmux_spares,bench_lane_pin_to_output_cycles,15
pickerel_xmux_spares,bench_lane_pin_to_output_cycles_draw0,15
pickerel_xmux_spares,bench_lane_pin_to_output_cycles_draw1,15
pickerel_xmux_spares,bench_lane_pin_to_output_cycles_draw2,15
pickerel_xmux_spares,bench_lane_pin_to_output_cycles_draw3,15
pickerel_xmux_spares,bench_min_delay_latency_cycles,9
pickerel_xmux_spares,bench_min_delay_latency_cycles_draw0,9
pickerel_xmux_spares,bench_min_delay_latency_cycles_draw1,9
pickerel_xmux_spares,bench_min_delay_latency_cycles_draw2,9
pickerel_xmux_spares,bench_min_delay_latency_cycles_draw3,9
pickerel_xmux_spares,bench_min_delay_latency_smallest_cycles,8
pickerel_xmux_spares,bench_min_delay_latency_smallest_cycles_draw0,8
pickerel_xmux_spares,bench_min_delay_latency_smallest_cycles_draw1,8
pickerel_xmux_spares,bench_min_delay_latency_smallest_cycles_draw2,8
pickerel_xmux_spares,bench_min_delay_latency_smallest_cycles_draw3,8
pickerel_xmux_spares,bench_min_delay_latency_words,1212
pickerel_xmux_spares,bench_min_delay_latency_words_draw0,341
pickerel_xmux_spares,bench_min_delay_latency_words_draw1,341
pickerel_xmux_spares,bench_min_delay_latency_words_draw2,341
pickerel_xmux_spares,bench_min_delay_latency_words_draw3,372
pickerel_xmux_spares,bench_overflow_checked_replies,22
pickerel_xmux_spares,bench_overflow_lane0_lost_words,15
pickerel_xmux_spares,bench_overflow_lane10_lost_words,14
pickerel_xmux_spares,bench_overflow_lane1_lost_words,5
pickerel_xmux_spares,bench_overflow_lane2_lost_words,15
pickerel_xmux_spares,bench_overflow_lane3_lost_words,5
pickerel_xmux_spares,bench_overflow_lane4_lost_words,5
pickerel_xmux_spares,bench_overflow_lane5_lost_words,14
pickerel_xmux_spares,bench_overflow_lane6_lost_words,5
pickerel_xmux_spares,bench_overflow_lane7_lost_words,13
pickerel_xmux_spares,bench_overflow_lane8_lost_words,14
pickerel_xmux_spares,bench_overflow_lane9_lost_words,5
pickerel_xmux_spares,bench_overflow_lost_words,110
pickerel_xmux_spares,bench_overload_burst_emitted,287
pickerel_xmux_spares,bench_overload_burst_sector_drops,0
pickerel_xmux_spares,bench_overload_burst_staging_overflows,0
pickerel_xmux_spares,bench_overload_burst_words,287
pickerel_xmux_spares,bench_overload_flood_executed,264
pickerel_xmux_spares,bench_overload_flood_staging_overflows,456
pickerel_xmux_spares,bench_overload_flood_words,720
pickerel_xmux_spares,bench_presence_ladder_absent,35
pickerel_xmux_spares,bench_presence_ladder_present,141
pickerel_xmux_spares,bench_reply_queue_answered,12
pickerel_xmux_spares,bench_reply_queue_drops,8
pickerel_xmux_spares,bench_restart_ladder_absent,28
pickerel_xmux_spares,bench_restart_ladder_present,44
pickerel_xmux_spares,bench_sector_sweep_disable_crossings_beat0_only,13
pickerel_xmux_spares,bench_sector_sweep_disable_crossings_none,284
pickerel_xmux_spares,bench_sector_sweep_disable_crossings_whole,93
pickerel_xmux_spares,bench_sector_sweep_disable_delay_write_pairs,6
pickerel_xmux_spares,bench_sector_sweep_disable_first_missing_beat_at_10,5
pickerel_xmux_spares,bench_sector_sweep_disable_first_missing_beat_at_11,5
pickerel_xmux_spares,bench_sector_sweep_disable_first_missing_beat_at_8,29
pickerel_xmux_spares,bench_sector_sweep_disable_first_missing_beat_at_9,11
pickerel_xmux_spares,bench_sectors_disable_crossings_beat0_only,0
pickerel_xmux_spares,bench_sectors_disable_crossings_none,67
pickerel_xmux_spares,bench_sectors_disable_crossings_whole,26
pickerel_xmux_spares,bench_sectors_disable_delay_write_pairs,0
pickerel_xmux_spares,bench_sectors_disable_first_missing_beat_at_8,15
pickerel_xmux_spares,bench_skew2_lane6_8beats_lost_words,0
pickerel_xmux_spares,bench_skew3_lane1_8beats_lost_words,0
pickerel_xmux_spares,bench_skew4_lane9_8beats_lost_words,0
pickerel_xmux_spares,bench_skew_beyond_lane_errors,29
pickerel_xmux_spares,bench_skew_beyond_lost_words,0
pickerel_xmux_spares,bench_slip_extra_after_first_word,0
pickerel_xmux_spares,bench_slip_framing_faults,11
pickerel_xmux_spares,bench_slip_lane_errors,84
pickerel_xmux_spares,bench_slip_lost_words,91
pickerel_xmux_spares,bench_stopped_clock_lane4_errors,9
pickerel_xmux_spares,bench_stopped_clock_lane5_errors,9
pickerel_xmux_spares,bench_stopped_clock_lane6_errors,9
pickerel_xmux_spares,bench_stopped_clock_lane7_errors,9
pickerel_xmux_spares,bench_workload_data_words,3462
pickerel_xmux_spares,bench_workload_duplicate_copies,138
pickerel_xmux_spares,bench_workload_end_ns,12225
pickerel_xmux_spares,bench_workload_start_ns,5239
pickerel_xmux_spares,cell_area_um2,777655
pickerel_xmux_spares,core_area_um2,8.98104e+06
pickerel_xmux_spares,die_area_um2,9.12216e+06
pickerel_xmux_spares,excepted_endpoints,644
pickerel_xmux_spares,exceptions,19
pickerel_xmux_spares,hold_slack_ns,0.124052
pickerel_xmux_spares,max_delays_ns,49.98
pickerel_xmux_spares,period_ns,9.98
pickerel_xmux_spares,power_mw,318.076
pickerel_xmux_spares,setup_slack_ns,0.110115
pickerel_xmux_spares,synth_cells,47014
pickerel_xmux_spares,timed_endpoints,57159
pickerel_xmux_spares,wire_length_um,7.03883e+06
xmux_quad,bench_behind_edge_single_words_emitted_parity0,20
xmux_quad,bench_behind_edge_single_words_emitted_parity1,20
xmux_quad,bench_behind_edge_single_words_sent_parity0,20
xmux_quad,bench_behind_edge_single_words_sent_parity1,20
xmux_quad,bench_checked_replies,63
xmux_quad,bench_checked_words,5538
xmux_quad,bench_cycles,1532
xmux_quad,bench_fullrate_lost_words,0
xmux_quad,bench_gain_draws,12
xmux_quad,bench_lane_pin_to_output_cycles,15
xmux_quad,bench_lane_pin_to_output_cycles_draw0,15
xmux_quad,bench_lane_pin_to_output_cycles_draw1,15
xmux_quad,bench_lane_pin_to_output_cycles_draw2,15
xmux_quad,bench_lane_pin_to_output_cycles_draw3,15
xmux_quad,bench_min_delay_latency_cycles,9
xmux_quad,bench_min_delay_latency_cycles_draw0,9
xmux_quad,bench_min_delay_latency_cycles_draw1,9
xmux_quad,bench_min_delay_latency_cycles_draw2,9
xmux_quad,bench_min_delay_latency_cycles_draw3,9
xmux_quad,bench_min_delay_latency_smallest_cycles,8
xmux_quad,bench_min_delay_latency_smallest_cycles_draw0,8
xmux_quad,bench_min_delay_latency_smallest_cycles_draw1,8
xmux_quad,bench_min_delay_latency_smallest_cycles_draw2,8
xmux_quad,bench_min_delay_latency_smallest_cycles_draw3,8
xmux_quad,bench_min_delay_latency_words,1212
xmux_quad,bench_min_delay_latency_words_draw0,341
xmux_quad,bench_min_delay_latency_words_draw1,341
xmux_quad,bench_min_delay_latency_words_draw2,341
xmux_quad,bench_min_delay_latency_words_draw3,372
xmux_quad,bench_overflow_checked_replies,22
xmux_quad,bench_overflow_lane0_lost_words,15
xmux_quad,bench_overflow_lane10_lost_words,14
xmux_quad,bench_overflow_lane1_lost_words,5
xmux_quad,bench_overflow_lane2_lost_words,15
xmux_quad,bench_overflow_lane3_lost_words,5
xmux_quad,bench_overflow_lane4_lost_words,5
xmux_quad,bench_overflow_lane5_lost_words,14
xmux_quad,bench_overflow_lane6_lost_words,5
xmux_quad,bench_overflow_lane7_lost_words,13
xmux_quad,bench_overflow_lane8_lost_words,14
xmux_quad,bench_overflow_lane9_lost_words,5
xmux_quad,bench_overflow_lost_words,110
xmux_quad,bench_overload_burst_emitted,287
xmux_quad,bench_overload_burst_sector_drops,0
xmux_quad,bench_overload_burst_staging_overflows,0
xmux_quad,bench_overload_burst_words,287
xmux_quad,bench_overload_flood_executed,264
xmux_quad,bench_overload_flood_staging_overflows,456
xmux_quad,bench_overload_flood_words,720
xmux_quad,bench_presence_ladder_absent,35
xmux_quad,bench_presence_ladder_present,141
xmux_quad,bench_reply_queue_answered,12
xmux_quad,bench_reply_queue_drops,8
xmux_quad,bench_restart_ladder_absent,28
xmux_quad,bench_restart_ladder_present,44
xmux_quad,bench_sector_sweep_disable_crossings_beat0_only,13
xmux_quad,bench_sector_sweep_disable_crossings_none,284
xmux_quad,bench_sector_sweep_disable_crossings_whole,93
xmux_quad,bench_sector_sweep_disable_delay_write_pairs,6
xmux_quad,bench_sector_sweep_disable_first_missing_beat_at_10,5
xmux_quad,bench_sector_sweep_disable_first_missing_beat_at_11,5
xmux_quad,bench_sector_sweep_disable_first_missing_beat_at_8,29
xmux_quad,bench_sector_sweep_disable_first_missing_beat_at_9,11
xmux_quad,bench_sectors_disable_crossings_beat0_only,0
xmux_quad,bench_sectors_disable_crossings_none,67
xmux_quad,bench_sectors_disable_crossings_whole,26
xmux_quad,bench_sectors_disable_delay_write_pairs,0
xmux_quad,bench_sectors_disable_first_missing_beat_at_8,15
xmux_quad,bench_skew2_lane6_8beats_lost_words,0
xmux_quad,bench_skew3_lane1_8beats_lost_words,0
xmux_quad,bench_skew4_lane9_8beats_lost_words,0
xmux_quad,bench_skew_beyond_lane_errors,29
xmux_quad,bench_skew_beyond_lost_words,0
xmux_quad,bench_slip_extra_after_first_word,0
xmux_quad,bench_slip_framing_faults,11
xmux_quad,bench_slip_lane_errors,84
xmux_quad,bench_slip_lost_words,91
xmux_quad,bench_stopped_clock_lane4_errors,9
xmux_quad,bench_stopped_clock_lane5_errors,9
xmux_quad,bench_stopped_clock_lane6_errors,9
xmux_quad,bench_stopped_clock_lane7_errors,9
xmux_quad,bench_workload_data_words,3462
xmux_quad,bench_workload_duplicate_copies,138
xmux_quad,bench_workload_end_ns,12225
xmux_quad,bench_workload_start_ns,5239
xmux_quad,cell_area_um2,217378
xmux_quad,core_area_um2,361810
xmux_quad,die_area_um2,373318
xmux_quad,excepted_endpoints,1534
xmux_quad,exceptions,29
xmux_quad,hold_slack_ns,0.132271
xmux_quad,max_delays_ns,54.98
xmux_quad,period_ns,9.98
xmux_quad,power_mw,14.3955
xmux_quad,setup_slack_ns,0.105172
xmux_quad,synth_cells,13367
xmux_quad,timed_endpoints,22169
xmux_quad,wire_length_um,669763
xmux_quad_spares,bench_behind_edge_single_words_emitted_parity0,20
xmux_quad_spares,bench_behind_edge_single_words_emitted_parity1,20
xmux_quad_spares,bench_behind_edge_single_words_sent_parity0,20
xmux_quad_spares,bench_behind_edge_single_words_sent_parity1,20
xmux_quad_spares,bench_checked_replies,63
xmux_quad_spares,bench_checked_words,5538
xmux_quad_spares,bench_cycles,1532
xmux_quad_spares,bench_fullrate_lost_words,0
xmux_quad_spares,bench_gain_draws,12
xmux_quad_spares,bench_lane_pin_to_output_cycles,15
xmux_quad_spares,bench_lane_pin_to_output_cycles_draw0,15
xmux_quad_spares,bench_lane_pin_to_output_cycles_draw1,15
xmux_quad_spares,bench_lane_pin_to_output_cycles_draw2,15
xmux_quad_spares,bench_lane_pin_to_output_cycles_draw3,15
xmux_quad_spares,bench_min_delay_latency_cycles,9
xmux_quad_spares,bench_min_delay_latency_cycles_draw0,9
xmux_quad_spares,bench_min_delay_latency_cycles_draw1,9
xmux_quad_spares,bench_min_delay_latency_cycles_draw2,9
xmux_quad_spares,bench_min_delay_latency_cycles_draw3,9
xmux_quad_spares,bench_min_delay_latency_smallest_cycles,8
xmux_quad_spares,bench_min_delay_latency_smallest_cycles_draw0,8
xmux_quad_spares,bench_min_delay_latency_smallest_cycles_draw1,8
xmux_quad_spares,bench_min_delay_latency_smallest_cycles_draw2,8
xmux_quad_spares,bench_min_delay_latency_smallest_cycles_draw3,8
xmux_quad_spares,bench_min_delay_latency_words,1212
xmux_quad_spares,bench_min_delay_latency_words_draw0,341
xmux_quad_spares,bench_min_delay_latency_words_draw1,341
xmux_quad_spares,bench_min_delay_latency_words_draw2,341
xmux_quad_spares,bench_min_delay_latency_words_draw3,372
xmux_quad_spares,bench_overflow_checked_replies,22
xmux_quad_spares,bench_overflow_lane0_lost_words,15
xmux_quad_spares,bench_overflow_lane10_lost_words,14
xmux_quad_spares,bench_overflow_lane1_lost_words,5
xmux_quad_spares,bench_overflow_lane2_lost_words,15
xmux_quad_spares,bench_overflow_lane3_lost_words,5
xmux_quad_spares,bench_overflow_lane4_lost_words,5
xmux_quad_spares,bench_overflow_lane5_lost_words,14
xmux_quad_spares,bench_overflow_lane6_lost_words,5
xmux_quad_spares,bench_overflow_lane7_lost_words,13
xmux_quad_spares,bench_overflow_lane8_lost_words,14
xmux_quad_spares,bench_overflow_lane9_lost_words,5
xmux_quad_spares,bench_overflow_lost_words,110
xmux_quad_spares,bench_overload_burst_emitted,287
xmux_quad_spares,bench_overload_burst_sector_drops,0
xmux_quad_spares,bench_overload_burst_staging_overflows,0
xmux_quad_spares,bench_overload_burst_words,287
xmux_quad_spares,bench_overload_flood_executed,264
xmux_quad_spares,bench_overload_flood_staging_overflows,456
xmux_quad_spares,bench_overload_flood_words,720
xmux_quad_spares,bench_presence_ladder_absent,35
xmux_quad_spares,bench_presence_ladder_present,141
xmux_quad_spares,bench_reply_queue_answered,12
xmux_quad_spares,bench_reply_queue_drops,8
xmux_quad_spares,bench_restart_ladder_absent,28
xmux_quad_spares,bench_restart_ladder_present,44
xmux_quad_spares,bench_sector_sweep_disable_crossings_beat0_only,13
xmux_quad_spares,bench_sector_sweep_disable_crossings_none,284
xmux_quad_spares,bench_sector_sweep_disable_crossings_whole,93
xmux_quad_spares,bench_sector_sweep_disable_delay_write_pairs,6
xmux_quad_spares,bench_sector_sweep_disable_first_missing_beat_at_10,5
xmux_quad_spares,bench_sector_sweep_disable_first_missing_beat_at_11,5
xmux_quad_spares,bench_sector_sweep_disable_first_missing_beat_at_8,29
xmux_quad_spares,bench_sector_sweep_disable_first_missing_beat_at_9,11
xmux_quad_spares,bench_sectors_disable_crossings_beat0_only,0
xmux_quad_spares,bench_sectors_disable_crossings_none,67
xmux_quad_spares,bench_sectors_disable_crossings_whole,26
xmux_quad_spares,bench_sectors_disable_delay_write_pairs,0
xmux_quad_spares,bench_sectors_disable_first_missing_beat_at_8,15
xmux_quad_spares,bench_skew2_lane6_8beats_lost_words,0
xmux_quad_spares,bench_skew3_lane1_8beats_lost_words,0
xmux_quad_spares,bench_skew4_lane9_8beats_lost_words,0
xmux_quad_spares,bench_skew_beyond_lane_errors,29
xmux_quad_spares,bench_skew_beyond_lost_words,0
xmux_quad_spares,bench_slip_extra_after_first_word,0
xmux_quad_spares,bench_slip_framing_faults,11
xmux_quad_spares,bench_slip_lane_errors,84
xmux_quad_spares,bench_slip_lost_words,91
xmux_quad_spares,bench_stopped_clock_lane4_errors,9
xmux_quad_spares,bench_stopped_clock_lane5_errors,9
xmux_quad_spares,bench_stopped_clock_lane6_errors,9
xmux_quad_spares,bench_stopped_clock_lane7_errors,9
xmux_quad_spares,bench_workload_data_words,3462
xmux_quad_spares,bench_workload_duplicate_copies,138
xmux_quad_spares,bench_workload_end_ns,12225
xmux_quad_spares,bench_workload_start_ns,5239
xmux_quad_spares,cell_area_um2,218775
xmux_quad_spares,core_area_um2,361810
xmux_quad_spares,die_area_um2,373318
xmux_quad_spares,excepted_endpoints,1534
xmux_quad_spares,exceptions,29
xmux_quad_spares,hold_slack_ns,0.132196
xmux_quad_spares,max_delays_ns,54.98
xmux_quad_spares,period_ns,9.98
xmux_quad_spares,power_mw,14.4977
xmux_quad_spares,setup_slack_ns,0.105983
xmux_quad_spares,synth_cells,13367
xmux_quad_spares,timed_endpoints,22199
xmux_quad_spares,wire_length_um,672336
