name,figure,value
gtpu_encap,bench_cycles,38387
gtpu_encap,bench_egress_efficiency_pct,100
gtpu_encap,bench_hotbank_distinct_efficiency_pct,50.05
gtpu_encap,bench_hotbank_shared_efficiency_pct,100
gtpu_encap,cell_area_um2,2815.78
gtpu_encap,core_area_um2,196297
gtpu_encap,die_area_um2,196297
gtpu_encap,excepted_endpoints,356
gtpu_encap,exceptions,18
gtpu_encap,hold_slack_ns,0.011194
gtpu_encap,max_delays_ns,0.8888
gtpu_encap,period_ns,0.8888
gtpu_encap,power_mw,221.378
gtpu_encap,setup_slack_ns,-0.054352
gtpu_encap,synth_cells,10552
gtpu_encap,timed_endpoints,17908
gtpu_encap,wire_length_um,319373
gtpu_slice,bench_cycles,38387
gtpu_slice,bench_egress_efficiency_pct,100
gtpu_slice,bench_hotbank_distinct_efficiency_pct,50.05
gtpu_slice,bench_hotbank_shared_efficiency_pct,100
gtpu_slice,cell_area_um2,4907.69
gtpu_slice,core_area_um2,20692.9
gtpu_slice,die_area_um2,20890.7
gtpu_slice,excepted_endpoints,0
gtpu_slice,exceptions,2
gtpu_slice,hold_slack_ns,0.014936
gtpu_slice,period_ns,0.8888
gtpu_slice,power_mw,48.8101
gtpu_slice,setup_slack_ns,0.011222
gtpu_slice,synth_cells,22287
gtpu_slice,timed_endpoints,30954
gtpu_slice,wire_length_um,349964
