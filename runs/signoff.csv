name,figure,value
gmm_slice,bench_cycles,18898
gmm_slice,bench_first_handover_cycles,1309.3
gmm_slice,bench_frame_scores_per_cycle,0.7966
gmm_slice,bench_frame_scores_per_cycle_n32,0.7791
gmm_slice,bench_frame_scores_per_cycle_n8,0.7166
gmm_slice,bench_frame_set_latency_cycles,689.3
gmm_slice,bench_frames_per_fetch,4
gmm_slice,bench_workload_end_ns,17536
gmm_slice,bench_workload_start_ns,376.391
gmm_slice,cell_area_um2,9237.61
gmm_slice,cell_power_mw,21.6348
gmm_slice,core_area_um2,33034.8
gmm_slice,core_aspect_ratio,2
gmm_slice,die_area_um2,33872.3
gmm_slice,excepted_endpoints,817
gmm_slice,exceptions,10
gmm_slice,hold_slack_ns,0.007441
gmm_slice,max_delays_ns,0.943
gmm_slice,period_ns,0.943
gmm_slice,power_mw,77.7372
gmm_slice,scoring_efficiency,0.99575
gmm_slice,setup_slack_ns,0.132766
gmm_slice,synth_cells,47739
gmm_slice,timed_endpoints,56383
gmm_slice,wire_length_um,507473
gmm_slice_compact,bench_cycles,18898
gmm_slice_compact,bench_first_handover_cycles,1309.3
gmm_slice_compact,bench_frame_scores_per_cycle,0.7966
gmm_slice_compact,bench_frame_scores_per_cycle_n32,0.7791
gmm_slice_compact,bench_frame_scores_per_cycle_n8,0.7166
gmm_slice_compact,bench_frame_set_latency_cycles,689.3
gmm_slice_compact,bench_frames_per_fetch,4
gmm_slice_compact,bench_workload_end_ns,17536
gmm_slice_compact,bench_workload_start_ns,376.391
gmm_slice_compact,cell_area_um2,9222.97
gmm_slice_compact,cell_power_mw,21.3688
gmm_slice_compact,core_area_um2,26335.1
gmm_slice_compact,core_aspect_ratio,2
gmm_slice_compact,die_area_um2,27083.4
gmm_slice_compact,excepted_endpoints,817
gmm_slice_compact,exceptions,10
gmm_slice_compact,hold_slack_ns,0.004204
gmm_slice_compact,max_delays_ns,0.943
gmm_slice_compact,period_ns,0.943
gmm_slice_compact,power_mw,77.5185
gmm_slice_compact,scoring_efficiency,0.99575
gmm_slice_compact,setup_slack_ns,0.093577
gmm_slice_compact,synth_cells,47599
gmm_slice_compact,timed_endpoints,56379
gmm_slice_compact,wire_length_um,491678
gmm_slice_eco,bench_cycles,18898
gmm_slice_eco,bench_first_handover_cycles,1309.3
gmm_slice_eco,bench_frame_scores_per_cycle,0.7966
gmm_slice_eco,bench_frame_scores_per_cycle_n32,0.7791
gmm_slice_eco,bench_frame_scores_per_cycle_n8,0.7166
gmm_slice_eco,bench_frame_set_latency_cycles,689.3
gmm_slice_eco,bench_frames_per_fetch,4
gmm_slice_eco,bench_workload_end_ns,17536
gmm_slice_eco,bench_workload_start_ns,376.391
gmm_slice_eco,cell_area_um2,9234.49
gmm_slice_eco,cell_power_mw,21.974
gmm_slice_eco,core_area_um2,33034.8
gmm_slice_eco,core_aspect_ratio,2
gmm_slice_eco,die_area_um2,33872.3
gmm_slice_eco,excepted_endpoints,817
gmm_slice_eco,exceptions,10
gmm_slice_eco,hold_slack_ns,0.007104
gmm_slice_eco,max_delays_ns,0.943
gmm_slice_eco,period_ns,0.943
gmm_slice_eco,power_mw,78.0986
gmm_slice_eco,scoring_efficiency,0.99575
gmm_slice_eco,setup_slack_ns,0.132331
gmm_slice_eco,synth_cells,47739
gmm_slice_eco,timed_endpoints,56383
gmm_slice_eco,wire_length_um,507546
gmm_slice_fast,bench_cycles,18951
gmm_slice_fast,bench_first_handover_cycles,1309.2
gmm_slice_fast,bench_frame_scores_per_cycle,0.7966
gmm_slice_fast,bench_frame_scores_per_cycle_n32,0.779
gmm_slice_fast,bench_frame_scores_per_cycle_n8,0.7166
gmm_slice_fast,bench_frame_set_latency_cycles,688.8
gmm_slice_fast,bench_frames_per_fetch,4
gmm_slice_fast,bench_workload_end_ns,15534.6
gmm_slice_fast,bench_workload_start_ns,376.391
gmm_slice_fast,cell_area_um2,9381.15
gmm_slice_fast,core_area_um2,33034.8
gmm_slice_fast,core_aspect_ratio,2
gmm_slice_fast,die_area_um2,33872.3
gmm_slice_fast,excepted_endpoints,817
gmm_slice_fast,exceptions,10
gmm_slice_fast,frame_scores_per_ns,0.956303
gmm_slice_fast,hold_slack_ns,0.001465
gmm_slice_fast,max_delays_ns,0.833
gmm_slice_fast,period_ns,0.833
gmm_slice_fast,power_mw,89.2119
gmm_slice_fast,scoring_efficiency,0.99575
gmm_slice_fast,setup_slack_ns,0.02488
gmm_slice_fast,synth_cells,49580
gmm_slice_fast,timed_endpoints,56383
gmm_slice_fast,wire_length_um,509305
gmm_slice_feco,bench_cycles,18898
gmm_slice_feco,bench_first_handover_cycles,1309.3
gmm_slice_feco,bench_frame_scores_per_cycle,0.7966
gmm_slice_feco,bench_frame_scores_per_cycle_n32,0.7791
gmm_slice_feco,bench_frame_scores_per_cycle_n8,0.7166
gmm_slice_feco,bench_frame_set_latency_cycles,689.3
gmm_slice_feco,bench_frames_per_fetch,4
gmm_slice_feco,bench_workload_end_ns,17536
gmm_slice_feco,bench_workload_start_ns,376.391
gmm_slice_feco,cell_area_um2,9308.31
gmm_slice_feco,cell_power_mw,22.0318
gmm_slice_feco,core_area_um2,33034.8
gmm_slice_feco,core_aspect_ratio,2
gmm_slice_feco,die_area_um2,33872.3
gmm_slice_feco,excepted_endpoints,817
gmm_slice_feco,exceptions,10
gmm_slice_feco,hold_slack_ns,0.007197
gmm_slice_feco,max_delays_ns,0.943
gmm_slice_feco,period_ns,0.943
gmm_slice_feco,power_mw,78.1564
gmm_slice_feco,scoring_efficiency,0.99575
gmm_slice_feco,setup_slack_ns,0.047554
gmm_slice_feco,synth_cells,48161
gmm_slice_feco,timed_endpoints,56635
gmm_slice_feco,wire_length_um,514885
gmm_slice_meco,bench_cycles,18898
gmm_slice_meco,bench_first_handover_cycles,1309.3
gmm_slice_meco,bench_frame_scores_per_cycle,0.7966
gmm_slice_meco,bench_frame_scores_per_cycle_n32,0.7791
gmm_slice_meco,bench_frame_scores_per_cycle_n8,0.7166
gmm_slice_meco,bench_frame_set_latency_cycles,689.3
gmm_slice_meco,bench_frames_per_fetch,4
gmm_slice_meco,bench_workload_end_ns,17536
gmm_slice_meco,bench_workload_start_ns,376.391
gmm_slice_meco,cell_area_um2,9234.49
gmm_slice_meco,cell_power_mw,21.9747
gmm_slice_meco,core_area_um2,33034.8
gmm_slice_meco,core_aspect_ratio,2
gmm_slice_meco,die_area_um2,33872.3
gmm_slice_meco,excepted_endpoints,817
gmm_slice_meco,exceptions,10
gmm_slice_meco,hold_slack_ns,0.007103
gmm_slice_meco,max_delays_ns,0.943
gmm_slice_meco,period_ns,0.943
gmm_slice_meco,power_mw,78.0993
gmm_slice_meco,scoring_efficiency,0.99575
gmm_slice_meco,setup_slack_ns,0.132331
gmm_slice_meco,synth_cells,47598
gmm_slice_meco,timed_endpoints,56379
gmm_slice_meco,wire_length_um,507666
gmm_slice_wide,bench_cycles,18898
gmm_slice_wide,bench_first_handover_cycles,1309.3
gmm_slice_wide,bench_frame_scores_per_cycle,0.7966
gmm_slice_wide,bench_frame_scores_per_cycle_n32,0.7791
gmm_slice_wide,bench_frame_scores_per_cycle_n8,0.7166
gmm_slice_wide,bench_frame_set_latency_cycles,689.3
gmm_slice_wide,bench_frames_per_fetch,4
gmm_slice_wide,bench_workload_end_ns,17536
gmm_slice_wide,bench_workload_start_ns,376.391
gmm_slice_wide,cell_area_um2,9179.03
gmm_slice_wide,cell_power_mw,21.1674
gmm_slice_wide,core_area_um2,33034.8
gmm_slice_wide,core_aspect_ratio,2
gmm_slice_wide,die_area_um2,33872.3
gmm_slice_wide,excepted_endpoints,817
gmm_slice_wide,exceptions,10
gmm_slice_wide,hold_slack_ns,0.003618
gmm_slice_wide,max_delays_ns,0.943
gmm_slice_wide,period_ns,0.943
gmm_slice_wide,power_mw,63.2594
gmm_slice_wide,scoring_efficiency,0.99575
gmm_slice_wide,setup_slack_ns,0.119878
gmm_slice_wide,synth_cells,47646
gmm_slice_wide,timed_endpoints,56299
gmm_slice_wide,wire_length_um,455045
