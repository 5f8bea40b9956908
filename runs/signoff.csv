name,figure,value
staysail_part,bench_fp32_window_end_ns,3424
staysail_part,bench_fp32_window_start_ns,2312
staysail_part,bench_idle_end_ns,2084
staysail_part,bench_idle_start_ns,84
staysail_part,bench_word_updates_per_cycle,32
staysail_part,cell_area_um2,3686.8
staysail_part,core_area_um2,8274.27
staysail_part,die_area_um2,8671.89
staysail_part,excepted_endpoints,1360
staysail_part,exceptions,6
staysail_part,hold_slack_ns,0.000158
staysail_part,max_delays_ns,11
staysail_part,period_ns,1
staysail_part,power_mw,49.779
staysail_part,setup_slack_ns,0.013477
staysail_part,synth_cells,25279
staysail_part,timed_endpoints,19173
staysail_part,wire_length_um,134103
staysail_top,bench_fp32_window_end_ns,3424
staysail_top,bench_fp32_window_start_ns,2312
staysail_top,bench_idle_end_ns,2084
staysail_top,bench_idle_start_ns,84
staysail_top,bench_word_updates_per_cycle,32
staysail_top,cell_area_um2,4526.9
staysail_top,core_area_um2,90021.3
staysail_top,die_area_um2,90134.8
staysail_top,excepted_endpoints,6290
staysail_top,exceptions,7
staysail_top,hold_slack_ns,-0.045499
staysail_top,max_delays_ns,12.3239
staysail_top,period_ns,1
staysail_top,power_mw,409.55
staysail_top,setup_slack_ns,-0.204532
staysail_top,synth_cells,31232
staysail_top,timed_endpoints,35061
staysail_top,wire_length_um,370848
