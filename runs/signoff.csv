name,figure,value
gtpu_encap,bench_cycles,38387
gtpu_encap,bench_egress_efficiency_pct,100
gtpu_encap,bench_hotbank_distinct_efficiency_pct,50.05
gtpu_encap,bench_hotbank_shared_efficiency_pct,100
gtpu_encap,cell_area_um2,2722.92
gtpu_encap,core_area_um2,196297
gtpu_encap,die_area_um2,196297
gtpu_encap,excepted_endpoints,356
gtpu_encap,exceptions,18
gtpu_encap,hold_slack_ns,0.010294
gtpu_encap,max_delays_ns,0.8888
gtpu_encap,period_ns,0.8888
gtpu_encap,power_mw,221.891
gtpu_encap,setup_slack_ns,0.006074
gtpu_encap,synth_cells,10552
gtpu_encap,timed_endpoints,17908
gtpu_encap,wire_length_um,318198
gtpu_encap_eco1,bench_cycles,38571
gtpu_encap_eco1,bench_egress_efficiency_pct,100
gtpu_encap_eco1,bench_hotbank_distinct_efficiency_pct,61.96
gtpu_encap_eco1,bench_hotbank_shared_efficiency_pct,100
gtpu_encap_eco1,cell_area_um2,2722.92
gtpu_encap_eco1,core_area_um2,196297
gtpu_encap_eco1,die_area_um2,196297
gtpu_encap_eco1,excepted_endpoints,356
gtpu_encap_eco1,exceptions,18
gtpu_encap_eco1,hold_slack_ns,0.010294
gtpu_encap_eco1,max_delays_ns,0.8888
gtpu_encap_eco1,period_ns,0.8888
gtpu_encap_eco1,power_mw,222.065
gtpu_encap_eco1,setup_slack_ns,0.008176
gtpu_encap_eco1,synth_cells,10552
gtpu_encap_eco1,timed_endpoints,17908
gtpu_encap_eco1,wire_length_um,318004
gtpu_encap_eco2,bench_cycles,38571
gtpu_encap_eco2,bench_egress_efficiency_pct,100
gtpu_encap_eco2,bench_hotbank_distinct_efficiency_pct,61.96
gtpu_encap_eco2,bench_hotbank_shared_efficiency_pct,100
gtpu_encap_eco2,cell_area_um2,2722.92
gtpu_encap_eco2,core_area_um2,196297
gtpu_encap_eco2,die_area_um2,196297
gtpu_encap_eco2,excepted_endpoints,356
gtpu_encap_eco2,exceptions,18
gtpu_encap_eco2,hold_slack_ns,0.010294
gtpu_encap_eco2,max_delays_ns,0.8888
gtpu_encap_eco2,period_ns,0.8888
gtpu_encap_eco2,power_mw,222.093
gtpu_encap_eco2,setup_slack_ns,0.008179
gtpu_encap_eco2,synth_cells,10552
gtpu_encap_eco2,timed_endpoints,17908
gtpu_encap_eco2,wire_length_um,318004
gtpu_slice,bench_cycles,38387
gtpu_slice,bench_egress_efficiency_pct,100
gtpu_slice,bench_hotbank_distinct_efficiency_pct,50.05
gtpu_slice,bench_hotbank_shared_efficiency_pct,100
gtpu_slice,cell_area_um2,4915.59
gtpu_slice,core_area_um2,20692.9
gtpu_slice,die_area_um2,20890.7
gtpu_slice,excepted_endpoints,0
gtpu_slice,exceptions,2
gtpu_slice,hold_slack_ns,0.016033
gtpu_slice,period_ns,0.8888
gtpu_slice,power_mw,48.9675
gtpu_slice,setup_slack_ns,0.010659
gtpu_slice,synth_cells,21996
gtpu_slice,timed_endpoints,30954
gtpu_slice,wire_length_um,363577
gtpu_slice_eco1,bench_cycles,38571
gtpu_slice_eco1,bench_egress_efficiency_pct,100
gtpu_slice_eco1,bench_hotbank_distinct_efficiency_pct,61.96
gtpu_slice_eco1,bench_hotbank_shared_efficiency_pct,100
gtpu_slice_eco1,cell_area_um2,4925.98
gtpu_slice_eco1,core_area_um2,20692.9
gtpu_slice_eco1,die_area_um2,20890.7
gtpu_slice_eco1,excepted_endpoints,0
gtpu_slice_eco1,exceptions,2
gtpu_slice_eco1,hold_slack_ns,0.012527
gtpu_slice_eco1,period_ns,0.8888
gtpu_slice_eco1,power_mw,48.9807
gtpu_slice_eco1,setup_slack_ns,0.010987
gtpu_slice_eco1,synth_cells,22098
gtpu_slice_eco1,timed_endpoints,30956
gtpu_slice_eco1,wire_length_um,366237
gtpu_slice_eco2,bench_cycles,38571
gtpu_slice_eco2,bench_egress_efficiency_pct,100
gtpu_slice_eco2,bench_hotbank_distinct_efficiency_pct,61.96
gtpu_slice_eco2,bench_hotbank_shared_efficiency_pct,100
gtpu_slice_eco2,cell_area_um2,4926.12
gtpu_slice_eco2,core_area_um2,20692.9
gtpu_slice_eco2,die_area_um2,20890.7
gtpu_slice_eco2,excepted_endpoints,0
gtpu_slice_eco2,exceptions,2
gtpu_slice_eco2,hold_slack_ns,0.012526
gtpu_slice_eco2,period_ns,0.8888
gtpu_slice_eco2,power_mw,48.9876
gtpu_slice_eco2,setup_slack_ns,0.010204
gtpu_slice_eco2,synth_cells,22412
gtpu_slice_eco2,timed_endpoints,30956
gtpu_slice_eco2,wire_length_um,366392
