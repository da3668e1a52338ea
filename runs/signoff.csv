name,figure,value
frw_slice,bench_core_stall_cycles,0
frw_slice,bench_cycles,26393
frw_slice,bench_out_words_per_cycle,0.828
frw_slice,bench_release_latency_cycles,15
frw_slice,bench_seam_cycles_per_block,4
frw_slice,cell_area_um2,6311.48
frw_slice,core_area_um2,19588.1
frw_slice,die_area_um2,20536.1
frw_slice,excepted_endpoints,0
frw_slice,exceptions,1
frw_slice,hold_slack_ns,0.004574
frw_slice,period_ns,1
frw_slice,power_mw,46.7293
frw_slice,setup_slack_ns,0.018438
frw_slice,synth_cells,31582
frw_slice,timed_endpoints,51612
frw_slice,wire_length_um,347061
frw_top,bench_core_stall_cycles,0
frw_top,bench_cycles,26393
frw_top,bench_out_words_per_cycle,0.828
frw_top,bench_release_latency_cycles,15
frw_top,bench_seam_cycles_per_block,4
frw_top,cell_area_um2,3252.11
frw_top,core_area_um2,199359
frw_top,die_area_um2,202020
frw_top,die_aspect,4.84868
frw_top,excepted_endpoints,0
frw_top,exceptions,1
frw_top,hold_slack_ns,0.003742
frw_top,period_ns,1
frw_top,power_mw,371.965
frw_top,setup_slack_ns,0.010105
frw_top,synth_cells,14655
frw_top,timed_endpoints,27461
frw_top,wire_length_um,364643
