name,figure,value
gtpu_encap,bench_cycles,38387
gtpu_encap,bench_egress_efficiency_pct,100
gtpu_encap,bench_hotbank_distinct_efficiency_pct,50.05
gtpu_encap,bench_hotbank_shared_efficiency_pct,100
gtpu_encap,cell_area_um2,2273.91
gtpu_encap,core_area_um2,196297
gtpu_encap,die_area_um2,196297
gtpu_encap,excepted_endpoints,356
gtpu_encap,exceptions,18
gtpu_encap,hold_slack_ns,0.009614
gtpu_encap,max_delays_ns,0.8888
gtpu_encap,period_ns,0.8888
gtpu_encap,power_mw,222.016
gtpu_encap,setup_slack_ns,0.020301
gtpu_encap,synth_cells,10552
gtpu_encap,timed_endpoints,17908
gtpu_encap,wire_length_um,315907
gtpu_encap_eco1,bench_cycles,38571
gtpu_encap_eco1,bench_egress_efficiency_pct,100
gtpu_encap_eco1,bench_hotbank_distinct_efficiency_pct,61.96
gtpu_encap_eco1,bench_hotbank_shared_efficiency_pct,100
gtpu_encap_eco1,cell_area_um2,2273.91
gtpu_encap_eco1,core_area_um2,196297
gtpu_encap_eco1,die_area_um2,196297
gtpu_encap_eco1,excepted_endpoints,356
gtpu_encap_eco1,exceptions,18
gtpu_encap_eco1,hold_slack_ns,0.009388
gtpu_encap_eco1,max_delays_ns,0.8888
gtpu_encap_eco1,period_ns,0.8888
gtpu_encap_eco1,power_mw,222.066
gtpu_encap_eco1,setup_slack_ns,0.020541
gtpu_encap_eco1,synth_cells,10552
gtpu_encap_eco1,timed_endpoints,17908
gtpu_encap_eco1,wire_length_um,315907
gtpu_encap_eco2,bench_cycles,38571
gtpu_encap_eco2,bench_egress_efficiency_pct,100
gtpu_encap_eco2,bench_hotbank_distinct_efficiency_pct,61.96
gtpu_encap_eco2,bench_hotbank_shared_efficiency_pct,100
gtpu_encap_eco2,cell_area_um2,2273.91
gtpu_encap_eco2,core_area_um2,196297
gtpu_encap_eco2,die_area_um2,196297
gtpu_encap_eco2,excepted_endpoints,356
gtpu_encap_eco2,exceptions,18
gtpu_encap_eco2,hold_slack_ns,0.009379
gtpu_encap_eco2,max_delays_ns,0.8888
gtpu_encap_eco2,period_ns,0.8888
gtpu_encap_eco2,power_mw,222.095
gtpu_encap_eco2,setup_slack_ns,0.020541
gtpu_encap_eco2,synth_cells,10552
gtpu_encap_eco2,timed_endpoints,17908
gtpu_encap_eco2,wire_length_um,315907
gtpu_slice,bench_cycles,38387
gtpu_slice,bench_egress_efficiency_pct,100
gtpu_slice,bench_hotbank_distinct_efficiency_pct,50.05
gtpu_slice,bench_hotbank_shared_efficiency_pct,100
gtpu_slice,cell_area_um2,4676.02
gtpu_slice,core_area_um2,20692.9
gtpu_slice,die_area_um2,20890.7
gtpu_slice,excepted_endpoints,0
gtpu_slice,exceptions,2
gtpu_slice,hold_slack_ns,0.010751
gtpu_slice,period_ns,0.8888
gtpu_slice,power_mw,48.9835
gtpu_slice,setup_slack_ns,0.006421
gtpu_slice,synth_cells,21996
gtpu_slice,timed_endpoints,30954
gtpu_slice,wire_length_um,371067
gtpu_slice_eco1,bench_cycles,38571
gtpu_slice_eco1,bench_egress_efficiency_pct,100
gtpu_slice_eco1,bench_hotbank_distinct_efficiency_pct,61.96
gtpu_slice_eco1,bench_hotbank_shared_efficiency_pct,100
gtpu_slice_eco1,cell_area_um2,4686.73
gtpu_slice_eco1,core_area_um2,20692.9
gtpu_slice_eco1,die_area_um2,20890.7
gtpu_slice_eco1,excepted_endpoints,0
gtpu_slice_eco1,exceptions,2
gtpu_slice_eco1,hold_slack_ns,0.010753
gtpu_slice_eco1,period_ns,0.8888
gtpu_slice_eco1,power_mw,48.9958
gtpu_slice_eco1,setup_slack_ns,0.006998
gtpu_slice_eco1,synth_cells,22098
gtpu_slice_eco1,timed_endpoints,30956
gtpu_slice_eco1,wire_length_um,373253
gtpu_slice_eco2,bench_cycles,38571
gtpu_slice_eco2,bench_egress_efficiency_pct,100
gtpu_slice_eco2,bench_hotbank_distinct_efficiency_pct,61.96
gtpu_slice_eco2,bench_hotbank_shared_efficiency_pct,100
gtpu_slice_eco2,cell_area_um2,4686.86
gtpu_slice_eco2,core_area_um2,20692.9
gtpu_slice_eco2,die_area_um2,20890.7
gtpu_slice_eco2,excepted_endpoints,0
gtpu_slice_eco2,exceptions,2
gtpu_slice_eco2,hold_slack_ns,0.010753
gtpu_slice_eco2,period_ns,0.8888
gtpu_slice_eco2,power_mw,49.003
gtpu_slice_eco2,setup_slack_ns,0.00597
gtpu_slice_eco2,synth_cells,22412
gtpu_slice_eco2,timed_endpoints,30956
gtpu_slice_eco2,wire_length_um,373404
