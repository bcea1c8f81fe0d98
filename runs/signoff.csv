name,figure,value
gmm_slice,bench_cycles,18898
gmm_slice,bench_first_handover_cycles,1308.5
gmm_slice,bench_frame_scores_per_cycle,0.5975
gmm_slice,bench_frame_scores_per_cycle_n32,0.5843
gmm_slice,bench_frame_scores_per_cycle_n8,0.5375
gmm_slice,bench_frame_set_latency_cycles,688.4
gmm_slice,bench_frames_per_fetch,3
gmm_slice,bench_workload_end_ns,17536
gmm_slice,bench_workload_start_ns,376.391
gmm_slice,cell_area_um2,8669.79
gmm_slice,core_area_um2,30317.1
gmm_slice,die_area_um2,31119.6
gmm_slice,excepted_endpoints,552
gmm_slice,exceptions,9
gmm_slice,hold_slack_ns,0.011318
gmm_slice,max_delays_ns,0.943
gmm_slice,period_ns,0.943
gmm_slice,power_mw,75.002
gmm_slice,scoring_efficiency,0.995833
gmm_slice,setup_slack_ns,0.108833
gmm_slice,synth_cells,39117
gmm_slice,timed_endpoints,49247
gmm_slice,wire_length_um,430167
