name,figure,value
care_area_decompressor,bench_ahb_core_wait_states,6
care_area_decompressor,bench_beat_cycles,8192
care_area_decompressor,bench_beats,8192
care_area_decompressor,bench_cycles,8410
care_area_decompressor,bench_drained_samples,5
care_area_decompressor,bench_error_count_0,7
care_area_decompressor,bench_error_count_1,4
care_area_decompressor,bench_error_count_2,6
care_area_decompressor,bench_error_count_3,1
care_area_decompressor,bench_first_access_after_reset_error,1
care_area_decompressor,bench_first_access_after_reset_wait_states,1
care_area_decompressor,bench_flushed_beats,0
care_area_decompressor,bench_latency_max,6
care_area_decompressor,bench_latency_row0,6
care_area_decompressor,bench_latency_row1,6
care_area_decompressor,bench_latency_row2,6
care_area_decompressor,bench_latency_row3,6
care_area_decompressor,bench_latency_row4,6
care_area_decompressor,bench_latency_row5,6
care_area_decompressor,bench_latency_row6,6
care_area_decompressor,bench_overlong_discards,44
care_area_decompressor,bench_pixels_per_cycle,32
care_area_decompressor,bench_resume_beat,1873
care_area_decompressor,bench_resume_row,18
care_area_decompressor,bench_row1_cycles,256
care_area_decompressor,bench_row3_cycles,256
care_area_decompressor,bench_row6_cycles,256
care_area_decompressor,bench_row8_cycles,257
care_area_decompressor,bench_stripe_major_beats,988
care_area_decompressor,bench_stripe_major_beats_taken,160
care_area_decompressor,cell_area_um2,1.15422e+06
care_area_decompressor,core_area_um2,3.22859e+06
care_area_decompressor,die_area_um2,3.37127e+06
care_area_decompressor,excepted_endpoints,612
care_area_decompressor,exceptions,34
care_area_decompressor,hold_slack_ns,0.02499
care_area_decompressor,max_delays_ns,7
care_area_decompressor,period_ns,7
care_area_decompressor,power_mw,40.086
care_area_decompressor,setup_slack_ns,0.343569
care_area_decompressor,synth_cells,45699
care_area_decompressor,timed_endpoints,45806
care_area_decompressor,wire_length_um,3.85751e+06
care_area_decompressor_b,bench_ahb_core_wait_states,6
care_area_decompressor_b,bench_beat_cycles,8192
care_area_decompressor_b,bench_beats,8192
care_area_decompressor_b,bench_cycles,8410
care_area_decompressor_b,bench_drained_samples,5
care_area_decompressor_b,bench_error_count_0,7
care_area_decompressor_b,bench_error_count_1,4
care_area_decompressor_b,bench_error_count_2,6
care_area_decompressor_b,bench_error_count_3,1
care_area_decompressor_b,bench_first_access_after_reset_error,1
care_area_decompressor_b,bench_first_access_after_reset_wait_states,1
care_area_decompressor_b,bench_flushed_beats,0
care_area_decompressor_b,bench_latency_max,6
care_area_decompressor_b,bench_latency_row0,6
care_area_decompressor_b,bench_latency_row1,6
care_area_decompressor_b,bench_latency_row2,6
care_area_decompressor_b,bench_latency_row3,6
care_area_decompressor_b,bench_latency_row4,6
care_area_decompressor_b,bench_latency_row5,6
care_area_decompressor_b,bench_latency_row6,6
care_area_decompressor_b,bench_overlong_discards,44
care_area_decompressor_b,bench_pixels_per_cycle,32
care_area_decompressor_b,bench_resume_beat,1873
care_area_decompressor_b,bench_resume_row,18
care_area_decompressor_b,bench_row1_cycles,256
care_area_decompressor_b,bench_row3_cycles,256
care_area_decompressor_b,bench_row6_cycles,256
care_area_decompressor_b,bench_row8_cycles,257
care_area_decompressor_b,bench_stripe_major_beats,988
care_area_decompressor_b,bench_stripe_major_beats_taken,160
care_area_decompressor_b,cell_area_um2,1.15425e+06
care_area_decompressor_b,core_area_um2,3.22859e+06
care_area_decompressor_b,die_area_um2,3.37127e+06
care_area_decompressor_b,excepted_endpoints,612
care_area_decompressor_b,exceptions,34
care_area_decompressor_b,hold_slack_ns,0.011118
care_area_decompressor_b,max_delays_ns,7
care_area_decompressor_b,period_ns,7
care_area_decompressor_b,power_mw,40.0864
care_area_decompressor_b,setup_slack_ns,0.343569
care_area_decompressor_b,synth_cells,45699
care_area_decompressor_b,timed_endpoints,45806
care_area_decompressor_b,wire_length_um,3.85757e+06
care_area_decompressor_b1,bench_ahb_core_wait_states,8
care_area_decompressor_b1,bench_beat_cycles,8192
care_area_decompressor_b1,bench_beats,8192
care_area_decompressor_b1,bench_cycles,8434
care_area_decompressor_b1,bench_drained_samples,5
care_area_decompressor_b1,bench_error_count_0,7
care_area_decompressor_b1,bench_error_count_1,4
care_area_decompressor_b1,bench_error_count_2,6
care_area_decompressor_b1,bench_error_count_3,1
care_area_decompressor_b1,bench_first_access_after_reset_error,1
care_area_decompressor_b1,bench_first_access_after_reset_wait_states,1
care_area_decompressor_b1,bench_flushed_beats,0
care_area_decompressor_b1,bench_latency_max,6
care_area_decompressor_b1,bench_latency_row0,6
care_area_decompressor_b1,bench_latency_row1,6
care_area_decompressor_b1,bench_latency_row2,6
care_area_decompressor_b1,bench_latency_row3,6
care_area_decompressor_b1,bench_latency_row4,6
care_area_decompressor_b1,bench_latency_row5,6
care_area_decompressor_b1,bench_latency_row6,6
care_area_decompressor_b1,bench_overlong_discards,44
care_area_decompressor_b1,bench_pixels_per_cycle,32
care_area_decompressor_b1,bench_reset_phases_access_ns,90
care_area_decompressor_b1,bench_reset_phases_copy_cycle_ns,29.8
care_area_decompressor_b1,bench_reset_phases_core_access,4
care_area_decompressor_b1,bench_reset_phases_core_acknowledge,22
care_area_decompressor_b1,bench_reset_phases_core_copy,4
care_area_decompressor_b1,bench_reset_phases_core_idle,8
care_area_decompressor_b1,bench_reset_phases_core_okay_after_acknowledge,14
care_area_decompressor_b1,bench_reset_phases_core_request,14
care_area_decompressor_b1,bench_reset_phases_fabric_access,4
care_area_decompressor_b1,bench_reset_phases_fabric_acknowledge,22
care_area_decompressor_b1,bench_reset_phases_fabric_carried_out,26
care_area_decompressor_b1,bench_reset_phases_fabric_copy,4
care_area_decompressor_b1,bench_reset_phases_fabric_idle,8
care_area_decompressor_b1,bench_reset_phases_fabric_not_carried_out,10
care_area_decompressor_b1,bench_reset_phases_fabric_request,14
care_area_decompressor_b1,bench_reset_phases_first_access_error,40
care_area_decompressor_b1,bench_reset_phases_trials,104
care_area_decompressor_b1,bench_reset_phases_wait_states,8
care_area_decompressor_b1,bench_resume_beat,1873
care_area_decompressor_b1,bench_resume_row,18
care_area_decompressor_b1,bench_row1_cycles,256
care_area_decompressor_b1,bench_row3_cycles,256
care_area_decompressor_b1,bench_row6_cycles,256
care_area_decompressor_b1,bench_row8_cycles,257
care_area_decompressor_b1,bench_stripe_major_beats,988
care_area_decompressor_b1,bench_stripe_major_beats_taken,160
care_area_decompressor_b1,cell_area_um2,1.15471e+06
care_area_decompressor_b1,core_area_um2,3.22859e+06
care_area_decompressor_b1,die_area_um2,3.37127e+06
care_area_decompressor_b1,excepted_endpoints,612
care_area_decompressor_b1,exceptions,34
care_area_decompressor_b1,hold_slack_ns,0.011129
care_area_decompressor_b1,max_delays_ns,7
care_area_decompressor_b1,period_ns,7
care_area_decompressor_b1,power_mw,40.167
care_area_decompressor_b1,setup_slack_ns,0.343569
care_area_decompressor_b1,synth_cells,45803
care_area_decompressor_b1,timed_endpoints,45822
care_area_decompressor_b1,wire_length_um,3.86128e+06
care_area_decompressor_c,bench_ahb_core_wait_states,6
care_area_decompressor_c,bench_beat_cycles,8192
care_area_decompressor_c,bench_beats,8192
care_area_decompressor_c,bench_cycles,8463
care_area_decompressor_c,bench_drained_samples,5
care_area_decompressor_c,bench_error_count_0,7
care_area_decompressor_c,bench_error_count_1,4
care_area_decompressor_c,bench_error_count_2,6
care_area_decompressor_c,bench_error_count_3,1
care_area_decompressor_c,bench_first_access_after_reset_error,1
care_area_decompressor_c,bench_first_access_after_reset_wait_states,1
care_area_decompressor_c,bench_flushed_beats,0
care_area_decompressor_c,bench_latency_max,6
care_area_decompressor_c,bench_latency_row0,6
care_area_decompressor_c,bench_latency_row1,6
care_area_decompressor_c,bench_latency_row2,6
care_area_decompressor_c,bench_latency_row3,6
care_area_decompressor_c,bench_latency_row4,6
care_area_decompressor_c,bench_latency_row5,6
care_area_decompressor_c,bench_latency_row6,6
care_area_decompressor_c,bench_overlong_discards,44
care_area_decompressor_c,bench_pixels_per_cycle,32
care_area_decompressor_c,bench_resume_beat,1877
care_area_decompressor_c,bench_resume_row,18
care_area_decompressor_c,bench_row1_cycles,256
care_area_decompressor_c,bench_row3_cycles,256
care_area_decompressor_c,bench_row6_cycles,256
care_area_decompressor_c,bench_row8_cycles,257
care_area_decompressor_c,bench_stall_count_0,42
care_area_decompressor_c,bench_stall_count_1,44
care_area_decompressor_c,bench_stall_count_2,7
care_area_decompressor_c,bench_stall_count_3,9
care_area_decompressor_c,bench_stall_saturation_rows,1773
care_area_decompressor_c,bench_stall_sweep_offset,7
care_area_decompressor_c,bench_stripe_major_beats,988
care_area_decompressor_c,bench_stripe_major_beats_taken,160
care_area_decompressor_c,cell_area_um2,1.12875e+06
care_area_decompressor_c,core_area_um2,3.22859e+06
care_area_decompressor_c,die_area_um2,3.37127e+06
care_area_decompressor_c,excepted_endpoints,612
care_area_decompressor_c,exceptions,34
care_area_decompressor_c,hold_slack_ns,0.024089
care_area_decompressor_c,max_delays_ns,7
care_area_decompressor_c,period_ns,7
care_area_decompressor_c,power_mw,39.5194
care_area_decompressor_c,setup_slack_ns,0.038806
care_area_decompressor_c,synth_cells,44056
care_area_decompressor_c,timed_endpoints,45198
care_area_decompressor_c,wire_length_um,3.97218e+06
care_area_decompressor_c1,bench_ahb_core_wait_states,6
care_area_decompressor_c1,bench_beat_cycles,8192
care_area_decompressor_c1,bench_beats,8192
care_area_decompressor_c1,bench_cycles,8516
care_area_decompressor_c1,bench_drained_samples,5
care_area_decompressor_c1,bench_error_count_0,7
care_area_decompressor_c1,bench_error_count_1,4
care_area_decompressor_c1,bench_error_count_2,6
care_area_decompressor_c1,bench_error_count_3,1
care_area_decompressor_c1,bench_first_access_after_reset_error,1
care_area_decompressor_c1,bench_first_access_after_reset_wait_states,1
care_area_decompressor_c1,bench_flushed_beats,0
care_area_decompressor_c1,bench_latency_max,6
care_area_decompressor_c1,bench_latency_row0,6
care_area_decompressor_c1,bench_latency_row1,6
care_area_decompressor_c1,bench_latency_row2,6
care_area_decompressor_c1,bench_latency_row3,6
care_area_decompressor_c1,bench_latency_row4,6
care_area_decompressor_c1,bench_latency_row5,6
care_area_decompressor_c1,bench_latency_row6,6
care_area_decompressor_c1,bench_overlong_discards,44
care_area_decompressor_c1,bench_pixels_per_cycle,32
care_area_decompressor_c1,bench_resume_beat,1877
care_area_decompressor_c1,bench_resume_row,18
care_area_decompressor_c1,bench_row1_cycles,256
care_area_decompressor_c1,bench_row3_cycles,256
care_area_decompressor_c1,bench_row6_cycles,256
care_area_decompressor_c1,bench_row8_cycles,257
care_area_decompressor_c1,bench_stall_count_0,42
care_area_decompressor_c1,bench_stall_count_1,44
care_area_decompressor_c1,bench_stall_count_2,7
care_area_decompressor_c1,bench_stall_count_3,9
care_area_decompressor_c1,bench_stall_lane_trials,5
care_area_decompressor_c1,bench_stall_polls,721
care_area_decompressor_c1,bench_stall_read_wait_states,6
care_area_decompressor_c1,bench_stall_saturation_offset,7
care_area_decompressor_c1,bench_stall_saturation_rows,1773
care_area_decompressor_c1,bench_stall_sweep_offset,7
care_area_decompressor_c1,bench_stripe_major_beats,988
care_area_decompressor_c1,bench_stripe_major_beats_taken,160
care_area_decompressor_c1,cell_area_um2,1.12875e+06
care_area_decompressor_c1,core_area_um2,3.22859e+06
care_area_decompressor_c1,die_area_um2,3.37127e+06
care_area_decompressor_c1,excepted_endpoints,612
care_area_decompressor_c1,exceptions,34
care_area_decompressor_c1,hold_slack_ns,0.024076
care_area_decompressor_c1,max_delays_ns,7
care_area_decompressor_c1,period_ns,7
care_area_decompressor_c1,power_mw,39.5744
care_area_decompressor_c1,setup_slack_ns,0.038589
care_area_decompressor_c1,synth_cells,44123
care_area_decompressor_c1,timed_endpoints,45198
care_area_decompressor_c1,wire_length_um,3.97151e+06
care_area_decompressor_c2,bench_ahb_core_wait_states,7
care_area_decompressor_c2,bench_beat_cycles,8192
care_area_decompressor_c2,bench_beats,8192
care_area_decompressor_c2,bench_cycles,8556
care_area_decompressor_c2,bench_drained_samples,5
care_area_decompressor_c2,bench_error_count_0,7
care_area_decompressor_c2,bench_error_count_1,4
care_area_decompressor_c2,bench_error_count_2,6
care_area_decompressor_c2,bench_error_count_3,1
care_area_decompressor_c2,bench_first_access_after_reset_error,1
care_area_decompressor_c2,bench_first_access_after_reset_wait_states,1
care_area_decompressor_c2,bench_flushed_beats,0
care_area_decompressor_c2,bench_latency_max,6
care_area_decompressor_c2,bench_latency_row0,6
care_area_decompressor_c2,bench_latency_row1,6
care_area_decompressor_c2,bench_latency_row2,6
care_area_decompressor_c2,bench_latency_row3,6
care_area_decompressor_c2,bench_latency_row4,6
care_area_decompressor_c2,bench_latency_row5,6
care_area_decompressor_c2,bench_latency_row6,6
care_area_decompressor_c2,bench_overlong_discards,44
care_area_decompressor_c2,bench_pixels_per_cycle,32
care_area_decompressor_c2,bench_reset_phases_access_ns,90
care_area_decompressor_c2,bench_reset_phases_copy_cycle_ns,29.8
care_area_decompressor_c2,bench_reset_phases_core_access,4
care_area_decompressor_c2,bench_reset_phases_core_acknowledge,22
care_area_decompressor_c2,bench_reset_phases_core_copy,4
care_area_decompressor_c2,bench_reset_phases_core_idle,8
care_area_decompressor_c2,bench_reset_phases_core_okay_after_acknowledge,14
care_area_decompressor_c2,bench_reset_phases_core_request,14
care_area_decompressor_c2,bench_reset_phases_fabric_access,4
care_area_decompressor_c2,bench_reset_phases_fabric_acknowledge,22
care_area_decompressor_c2,bench_reset_phases_fabric_carried_out,27
care_area_decompressor_c2,bench_reset_phases_fabric_copy,4
care_area_decompressor_c2,bench_reset_phases_fabric_idle,8
care_area_decompressor_c2,bench_reset_phases_fabric_not_carried_out,10
care_area_decompressor_c2,bench_reset_phases_fabric_request,14
care_area_decompressor_c2,bench_reset_phases_first_access_error,40
care_area_decompressor_c2,bench_reset_phases_trials,104
care_area_decompressor_c2,bench_reset_phases_wait_states,8
care_area_decompressor_c2,bench_resume_beat,1877
care_area_decompressor_c2,bench_resume_row,18
care_area_decompressor_c2,bench_row1_cycles,256
care_area_decompressor_c2,bench_row3_cycles,256
care_area_decompressor_c2,bench_row6_cycles,256
care_area_decompressor_c2,bench_row8_cycles,257
care_area_decompressor_c2,bench_stall_count_0,42
care_area_decompressor_c2,bench_stall_count_1,44
care_area_decompressor_c2,bench_stall_count_2,7
care_area_decompressor_c2,bench_stall_count_3,9
care_area_decompressor_c2,bench_stall_lane_trials,5
care_area_decompressor_c2,bench_stall_polls,618
care_area_decompressor_c2,bench_stall_read_wait_states,8
care_area_decompressor_c2,bench_stall_saturation_offset,8
care_area_decompressor_c2,bench_stall_saturation_rows,1773
care_area_decompressor_c2,bench_stall_sweep_offset,8
care_area_decompressor_c2,bench_stripe_major_beats,988
care_area_decompressor_c2,bench_stripe_major_beats_taken,160
care_area_decompressor_c2,cell_area_um2,1.12875e+06
care_area_decompressor_c2,core_area_um2,3.22859e+06
care_area_decompressor_c2,die_area_um2,3.37127e+06
care_area_decompressor_c2,excepted_endpoints,612
care_area_decompressor_c2,exceptions,34
care_area_decompressor_c2,hold_slack_ns,0.024093
care_area_decompressor_c2,max_delays_ns,7
care_area_decompressor_c2,period_ns,7
care_area_decompressor_c2,power_mw,39.5364
care_area_decompressor_c2,setup_slack_ns,0.007313
care_area_decompressor_c2,synth_cells,44202
care_area_decompressor_c2,timed_endpoints,45214
care_area_decompressor_c2,wire_length_um,3.97511e+06
care_area_decompressor_d,bench_ahb_core_wait_states,6
care_area_decompressor_d,bench_beat_cycles,8192
care_area_decompressor_d,bench_beats,8192
care_area_decompressor_d,bench_cycles,8537
care_area_decompressor_d,bench_drained_samples,5
care_area_decompressor_d,bench_error_count_0,7
care_area_decompressor_d,bench_error_count_1,4
care_area_decompressor_d,bench_error_count_2,6
care_area_decompressor_d,bench_error_count_3,1
care_area_decompressor_d,bench_first_access_after_reset_error,1
care_area_decompressor_d,bench_first_access_after_reset_wait_states,1
care_area_decompressor_d,bench_flushed_beats,0
care_area_decompressor_d,bench_latency_max,6
care_area_decompressor_d,bench_latency_row0,6
care_area_decompressor_d,bench_latency_row1,6
care_area_decompressor_d,bench_latency_row2,6
care_area_decompressor_d,bench_latency_row3,6
care_area_decompressor_d,bench_latency_row4,6
care_area_decompressor_d,bench_latency_row5,6
care_area_decompressor_d,bench_latency_row6,6
care_area_decompressor_d,bench_overlong_discards,44
care_area_decompressor_d,bench_pixels_per_cycle,32
care_area_decompressor_d,bench_resume_beat,1465
care_area_decompressor_d,bench_resume_row,12
care_area_decompressor_d,bench_row1_cycles,256
care_area_decompressor_d,bench_row3_cycles,256
care_area_decompressor_d,bench_row6_cycles,256
care_area_decompressor_d,bench_row8_cycles,257
care_area_decompressor_d,bench_stall_count_0,42
care_area_decompressor_d,bench_stall_count_1,44
care_area_decompressor_d,bench_stall_count_2,7
care_area_decompressor_d,bench_stall_count_3,9
care_area_decompressor_d,bench_stall_lane_trials,5
care_area_decompressor_d,bench_stall_polls,687
care_area_decompressor_d,bench_stall_read_wait_states,6
care_area_decompressor_d,bench_stall_saturation_offset,8
care_area_decompressor_d,bench_stall_saturation_rows,1773
care_area_decompressor_d,bench_stall_sweep_offset,8
care_area_decompressor_d,bench_stripe_major_beats,988
care_area_decompressor_d,bench_stripe_major_beats_taken,160
care_area_decompressor_d,bench_words80_cycles,3328
care_area_decompressor_d,bench_words80_pixels_per_cycle,32
care_area_decompressor_d,bench_words96_cycles,3993
care_area_decompressor_d,bench_words96_pixels_per_cycle,26.671
care_area_decompressor_d,bench_words_bound,80
care_area_decompressor_d,cell_area_um2,1.14107e+06
care_area_decompressor_d,core_area_um2,3.22859e+06
care_area_decompressor_d,die_area_um2,3.37127e+06
care_area_decompressor_d,excepted_endpoints,612
care_area_decompressor_d,exceptions,34
care_area_decompressor_d,hold_slack_ns,0.018655
care_area_decompressor_d,max_delays_ns,6.25
care_area_decompressor_d,output_gpixel_per_s,5.12
care_area_decompressor_d,period_ns,6.25
care_area_decompressor_d,power_mw,42.6817
care_area_decompressor_d,setup_slack_ns,0.048387
care_area_decompressor_d,synth_cells,46110
care_area_decompressor_d,timed_endpoints,45198
care_area_decompressor_d,wire_length_um,3.80135e+06
care_area_decompressor_d1,bench_ahb_core_wait_states,8
care_area_decompressor_d1,bench_beat_cycles,8192
care_area_decompressor_d1,bench_beats,8192
care_area_decompressor_d1,bench_cycles,8601
care_area_decompressor_d1,bench_drained_samples,5
care_area_decompressor_d1,bench_error_count_0,7
care_area_decompressor_d1,bench_error_count_1,4
care_area_decompressor_d1,bench_error_count_2,6
care_area_decompressor_d1,bench_error_count_3,1
care_area_decompressor_d1,bench_first_access_after_reset_error,1
care_area_decompressor_d1,bench_first_access_after_reset_wait_states,1
care_area_decompressor_d1,bench_flushed_beats,0
care_area_decompressor_d1,bench_latency_max,6
care_area_decompressor_d1,bench_latency_row0,6
care_area_decompressor_d1,bench_latency_row1,6
care_area_decompressor_d1,bench_latency_row2,6
care_area_decompressor_d1,bench_latency_row3,6
care_area_decompressor_d1,bench_latency_row4,6
care_area_decompressor_d1,bench_latency_row5,6
care_area_decompressor_d1,bench_latency_row6,6
care_area_decompressor_d1,bench_overlong_discards,44
care_area_decompressor_d1,bench_pixels_per_cycle,32
care_area_decompressor_d1,bench_reset_phases_access_ns,80
care_area_decompressor_d1,bench_reset_phases_copy_cycle_ns,25.675
care_area_decompressor_d1,bench_reset_phases_core_access,2
care_area_decompressor_d1,bench_reset_phases_core_acknowledge,22
care_area_decompressor_d1,bench_reset_phases_core_copy,4
care_area_decompressor_d1,bench_reset_phases_core_idle,8
care_area_decompressor_d1,bench_reset_phases_core_okay_after_acknowledge,16
care_area_decompressor_d1,bench_reset_phases_core_request,14
care_area_decompressor_d1,bench_reset_phases_fabric_access,2
care_area_decompressor_d1,bench_reset_phases_fabric_acknowledge,22
care_area_decompressor_d1,bench_reset_phases_fabric_carried_out,26
care_area_decompressor_d1,bench_reset_phases_fabric_copy,4
care_area_decompressor_d1,bench_reset_phases_fabric_idle,8
care_area_decompressor_d1,bench_reset_phases_fabric_not_carried_out,9
care_area_decompressor_d1,bench_reset_phases_fabric_request,14
care_area_decompressor_d1,bench_reset_phases_first_access_error,39
care_area_decompressor_d1,bench_reset_phases_trials,100
care_area_decompressor_d1,bench_reset_phases_wait_states,7
care_area_decompressor_d1,bench_resume_beat,1465
care_area_decompressor_d1,bench_resume_row,12
care_area_decompressor_d1,bench_row1_cycles,256
care_area_decompressor_d1,bench_row3_cycles,256
care_area_decompressor_d1,bench_row6_cycles,256
care_area_decompressor_d1,bench_row8_cycles,257
care_area_decompressor_d1,bench_stall_count_0,42
care_area_decompressor_d1,bench_stall_count_1,44
care_area_decompressor_d1,bench_stall_count_2,7
care_area_decompressor_d1,bench_stall_count_3,9
care_area_decompressor_d1,bench_stall_lane_trials,5
care_area_decompressor_d1,bench_stall_polls,515
care_area_decompressor_d1,bench_stall_read_wait_states,7
care_area_decompressor_d1,bench_stall_saturation_offset,9
care_area_decompressor_d1,bench_stall_saturation_rows,1773
care_area_decompressor_d1,bench_stall_sweep_offset,9
care_area_decompressor_d1,bench_stripe_major_beats,988
care_area_decompressor_d1,bench_stripe_major_beats_taken,160
care_area_decompressor_d1,bench_words80_cycles,3328
care_area_decompressor_d1,bench_words80_pixels_per_cycle,32
care_area_decompressor_d1,bench_words96_cycles,3993
care_area_decompressor_d1,bench_words96_pixels_per_cycle,26.671
care_area_decompressor_d1,bench_words_bound,80
care_area_decompressor_d1,cell_area_um2,1.14107e+06
care_area_decompressor_d1,core_area_um2,3.22859e+06
care_area_decompressor_d1,die_area_um2,3.37127e+06
care_area_decompressor_d1,excepted_endpoints,612
care_area_decompressor_d1,exceptions,34
care_area_decompressor_d1,hold_slack_ns,0.018655
care_area_decompressor_d1,max_delays_ns,6.25
care_area_decompressor_d1,output_gpixel_per_s,5.12
care_area_decompressor_d1,period_ns,6.25
care_area_decompressor_d1,power_mw,42.6126
care_area_decompressor_d1,setup_slack_ns,0.045879
care_area_decompressor_d1,synth_cells,45836
care_area_decompressor_d1,timed_endpoints,45214
care_area_decompressor_d1,wire_length_um,3.80559e+06
care_area_decompressor_e,bench_ahb_core_wait_states,6
care_area_decompressor_e,bench_beat_cycles,8192
care_area_decompressor_e,bench_beats,8192
care_area_decompressor_e,bench_cycles,8516
care_area_decompressor_e,bench_drained_samples,5
care_area_decompressor_e,bench_error_count_0,7
care_area_decompressor_e,bench_error_count_1,4
care_area_decompressor_e,bench_error_count_2,6
care_area_decompressor_e,bench_error_count_3,1
care_area_decompressor_e,bench_first_access_after_reset_error,1
care_area_decompressor_e,bench_first_access_after_reset_wait_states,1
care_area_decompressor_e,bench_flushed_beats,0
care_area_decompressor_e,bench_latency_max,6
care_area_decompressor_e,bench_latency_row0,6
care_area_decompressor_e,bench_latency_row1,6
care_area_decompressor_e,bench_latency_row2,6
care_area_decompressor_e,bench_latency_row3,6
care_area_decompressor_e,bench_latency_row4,6
care_area_decompressor_e,bench_latency_row5,6
care_area_decompressor_e,bench_latency_row6,6
care_area_decompressor_e,bench_overlong_discards,44
care_area_decompressor_e,bench_pixels_per_cycle,32
care_area_decompressor_e,bench_resume_beat,1877
care_area_decompressor_e,bench_resume_row,18
care_area_decompressor_e,bench_row1_cycles,256
care_area_decompressor_e,bench_row3_cycles,256
care_area_decompressor_e,bench_row6_cycles,256
care_area_decompressor_e,bench_row8_cycles,257
care_area_decompressor_e,bench_stall_count_0,42
care_area_decompressor_e,bench_stall_count_1,44
care_area_decompressor_e,bench_stall_count_2,7
care_area_decompressor_e,bench_stall_count_3,9
care_area_decompressor_e,bench_stall_lane_trials,5
care_area_decompressor_e,bench_stall_polls,721
care_area_decompressor_e,bench_stall_read_wait_states,6
care_area_decompressor_e,bench_stall_saturation_offset,7
care_area_decompressor_e,bench_stall_saturation_rows,1773
care_area_decompressor_e,bench_stall_sweep_offset,7
care_area_decompressor_e,bench_stripe_major_beats,988
care_area_decompressor_e,bench_stripe_major_beats_taken,160
care_area_decompressor_e,cell_area_um2,1.12801e+06
care_area_decompressor_e,core_area_um2,2.65111e+06
care_area_decompressor_e,die_area_um2,2.7816e+06
care_area_decompressor_e,excepted_endpoints,612
care_area_decompressor_e,exceptions,34
care_area_decompressor_e,hold_slack_ns,0.039152
care_area_decompressor_e,max_delays_ns,7
care_area_decompressor_e,period_ns,7
care_area_decompressor_e,power_mw,39.2892
care_area_decompressor_e,setup_slack_ns,0.202157
care_area_decompressor_e,synth_cells,44123
care_area_decompressor_e,timed_endpoints,45198
care_area_decompressor_e,wire_length_um,3.72693e+06
care_area_decompressor_e1,bench_ahb_core_wait_states,7
care_area_decompressor_e1,bench_beat_cycles,8192
care_area_decompressor_e1,bench_beats,8192
care_area_decompressor_e1,bench_cycles,8556
care_area_decompressor_e1,bench_drained_samples,5
care_area_decompressor_e1,bench_error_count_0,7
care_area_decompressor_e1,bench_error_count_1,4
care_area_decompressor_e1,bench_error_count_2,6
care_area_decompressor_e1,bench_error_count_3,1
care_area_decompressor_e1,bench_first_access_after_reset_error,1
care_area_decompressor_e1,bench_first_access_after_reset_wait_states,1
care_area_decompressor_e1,bench_flushed_beats,0
care_area_decompressor_e1,bench_latency_max,6
care_area_decompressor_e1,bench_latency_row0,6
care_area_decompressor_e1,bench_latency_row1,6
care_area_decompressor_e1,bench_latency_row2,6
care_area_decompressor_e1,bench_latency_row3,6
care_area_decompressor_e1,bench_latency_row4,6
care_area_decompressor_e1,bench_latency_row5,6
care_area_decompressor_e1,bench_latency_row6,6
care_area_decompressor_e1,bench_overlong_discards,44
care_area_decompressor_e1,bench_pixels_per_cycle,32
care_area_decompressor_e1,bench_reset_phases_access_ns,90
care_area_decompressor_e1,bench_reset_phases_copy_cycle_ns,29.8
care_area_decompressor_e1,bench_reset_phases_core_access,4
care_area_decompressor_e1,bench_reset_phases_core_acknowledge,22
care_area_decompressor_e1,bench_reset_phases_core_copy,4
care_area_decompressor_e1,bench_reset_phases_core_idle,8
care_area_decompressor_e1,bench_reset_phases_core_okay_after_acknowledge,14
care_area_decompressor_e1,bench_reset_phases_core_request,14
care_area_decompressor_e1,bench_reset_phases_fabric_access,4
care_area_decompressor_e1,bench_reset_phases_fabric_acknowledge,22
care_area_decompressor_e1,bench_reset_phases_fabric_carried_out,27
care_area_decompressor_e1,bench_reset_phases_fabric_copy,4
care_area_decompressor_e1,bench_reset_phases_fabric_idle,8
care_area_decompressor_e1,bench_reset_phases_fabric_not_carried_out,10
care_area_decompressor_e1,bench_reset_phases_fabric_request,14
care_area_decompressor_e1,bench_reset_phases_first_access_error,40
care_area_decompressor_e1,bench_reset_phases_trials,104
care_area_decompressor_e1,bench_reset_phases_wait_states,8
care_area_decompressor_e1,bench_resume_beat,1877
care_area_decompressor_e1,bench_resume_row,18
care_area_decompressor_e1,bench_row1_cycles,256
care_area_decompressor_e1,bench_row3_cycles,256
care_area_decompressor_e1,bench_row6_cycles,256
care_area_decompressor_e1,bench_row8_cycles,257
care_area_decompressor_e1,bench_stall_count_0,42
care_area_decompressor_e1,bench_stall_count_1,44
care_area_decompressor_e1,bench_stall_count_2,7
care_area_decompressor_e1,bench_stall_count_3,9
care_area_decompressor_e1,bench_stall_lane_trials,5
care_area_decompressor_e1,bench_stall_polls,618
care_area_decompressor_e1,bench_stall_read_wait_states,8
care_area_decompressor_e1,bench_stall_saturation_offset,8
care_area_decompressor_e1,bench_stall_saturation_rows,1773
care_area_decompressor_e1,bench_stall_sweep_offset,8
care_area_decompressor_e1,bench_stripe_major_beats,988
care_area_decompressor_e1,bench_stripe_major_beats_taken,160
care_area_decompressor_e1,cell_area_um2,1.12801e+06
care_area_decompressor_e1,core_area_um2,2.65111e+06
care_area_decompressor_e1,die_area_um2,2.7816e+06
care_area_decompressor_e1,excepted_endpoints,612
care_area_decompressor_e1,exceptions,34
care_area_decompressor_e1,hold_slack_ns,0.039152
care_area_decompressor_e1,max_delays_ns,7
care_area_decompressor_e1,period_ns,7
care_area_decompressor_e1,power_mw,39.2508
care_area_decompressor_e1,setup_slack_ns,0.1416
care_area_decompressor_e1,synth_cells,44202
care_area_decompressor_e1,timed_endpoints,45214
care_area_decompressor_e1,wire_length_um,3.72927e+06
care_area_decompressor_f,bench_ahb_core_wait_states,7
care_area_decompressor_f,bench_beat_cycles,8192
care_area_decompressor_f,bench_beats,8192
care_area_decompressor_f,bench_cycles,8541
care_area_decompressor_f,bench_discards_align_before_reset,102
care_area_decompressor_f,bench_discards_overlong_before_reset,198
care_area_decompressor_f,bench_discards_realigned,528
care_area_decompressor_f,bench_drained_samples,5
care_area_decompressor_f,bench_error_count_0,7
care_area_decompressor_f,bench_error_count_1,4
care_area_decompressor_f,bench_error_count_2,6
care_area_decompressor_f,bench_error_count_3,1
care_area_decompressor_f,bench_first_access_after_reset_error,1
care_area_decompressor_f,bench_first_access_after_reset_wait_states,1
care_area_decompressor_f,bench_flushed_beats,0
care_area_decompressor_f,bench_latency_max,6
care_area_decompressor_f,bench_latency_row0,6
care_area_decompressor_f,bench_latency_row1,6
care_area_decompressor_f,bench_latency_row2,6
care_area_decompressor_f,bench_latency_row3,6
care_area_decompressor_f,bench_latency_row4,6
care_area_decompressor_f,bench_latency_row5,6
care_area_decompressor_f,bench_latency_row6,6
care_area_decompressor_f,bench_long_h_row11_cycles,256
care_area_decompressor_f,bench_long_h_row11_gap,1
care_area_decompressor_f,bench_long_h_row13_cycles,256
care_area_decompressor_f,bench_long_h_row13_gap,1
care_area_decompressor_f,bench_long_h_row15_cycles,256
care_area_decompressor_f,bench_long_h_row15_gap,1
care_area_decompressor_f,bench_long_h_row17_cycles,256
care_area_decompressor_f,bench_long_h_row17_gap,1
care_area_decompressor_f,bench_long_h_row19_cycles,256
care_area_decompressor_f,bench_long_h_row19_gap,1
care_area_decompressor_f,bench_long_h_row2_cycles,256
care_area_decompressor_f,bench_long_h_row2_gap,1
care_area_decompressor_f,bench_long_h_row5_cycles,256
care_area_decompressor_f,bench_long_h_row5_gap,1
care_area_decompressor_f,bench_long_h_row7_cycles,256
care_area_decompressor_f,bench_long_h_row7_gap,1
care_area_decompressor_f,bench_long_h_row9_cycles,256
care_area_decompressor_f,bench_long_h_row9_gap,1
care_area_decompressor_f,bench_overlong_discards,44
care_area_decompressor_f,bench_pixels_per_cycle,32
care_area_decompressor_f,bench_reset_phases_access_ns,90
care_area_decompressor_f,bench_reset_phases_copy_cycle_ns,29.8
care_area_decompressor_f,bench_reset_phases_core_access,4
care_area_decompressor_f,bench_reset_phases_core_acknowledge,22
care_area_decompressor_f,bench_reset_phases_core_copy,4
care_area_decompressor_f,bench_reset_phases_core_idle,8
care_area_decompressor_f,bench_reset_phases_core_okay_after_acknowledge,14
care_area_decompressor_f,bench_reset_phases_core_request,14
care_area_decompressor_f,bench_reset_phases_fabric_access,4
care_area_decompressor_f,bench_reset_phases_fabric_acknowledge,22
care_area_decompressor_f,bench_reset_phases_fabric_carried_out,27
care_area_decompressor_f,bench_reset_phases_fabric_copy,4
care_area_decompressor_f,bench_reset_phases_fabric_idle,8
care_area_decompressor_f,bench_reset_phases_fabric_not_carried_out,10
care_area_decompressor_f,bench_reset_phases_fabric_request,14
care_area_decompressor_f,bench_reset_phases_first_access_error,40
care_area_decompressor_f,bench_reset_phases_trials,104
care_area_decompressor_f,bench_reset_phases_wait_states,8
care_area_decompressor_f,bench_resume_beat,2888
care_area_decompressor_f,bench_resume_row,14
care_area_decompressor_f,bench_row1_cycles,256
care_area_decompressor_f,bench_row3_cycles,256
care_area_decompressor_f,bench_row6_cycles,256
care_area_decompressor_f,bench_row8_cycles,257
care_area_decompressor_f,bench_stall_count_0,42
care_area_decompressor_f,bench_stall_count_1,44
care_area_decompressor_f,bench_stall_count_2,7
care_area_decompressor_f,bench_stall_count_3,9
care_area_decompressor_f,bench_stall_lane_trials,5
care_area_decompressor_f,bench_stall_polls,617
care_area_decompressor_f,bench_stall_read_wait_states,8
care_area_decompressor_f,bench_stall_saturation_offset,8
care_area_decompressor_f,bench_stall_saturation_rows,1773
care_area_decompressor_f,bench_stall_sweep_offset,8
care_area_decompressor_f,bench_stripe_major_beats,988
care_area_decompressor_f,bench_stripe_major_beats_taken,160
care_area_decompressor_f,cell_area_um2,1.17812e+06
care_area_decompressor_f,core_area_um2,2.65111e+06
care_area_decompressor_f,die_area_um2,2.7816e+06
care_area_decompressor_f,excepted_endpoints,612
care_area_decompressor_f,exceptions,34
care_area_decompressor_f,hold_slack_ns,0.024365
care_area_decompressor_f,max_delays_ns,7
care_area_decompressor_f,period_ns,7
care_area_decompressor_f,power_mw,45.9384
care_area_decompressor_f,setup_slack_ns,0.177933
care_area_decompressor_f,synth_cells,46019
care_area_decompressor_f,timed_endpoints,46238
care_area_decompressor_f,wire_length_um,3.80957e+06
