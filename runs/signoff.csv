name,figure,value
banksia_rop,bench_cycles_per_pixel,4
banksia_rop,bench_lanes,4
banksia_rop,bench_latency_cycles,13
banksia_rop,cell_area_um2,8213.25
banksia_rop,core_area_um2,16068.2
banksia_rop,die_area_um2,16632.1
banksia_rop,die_aspect_ratio,1.5
banksia_rop,excepted_endpoints,24966
banksia_rop,exceptions,23
banksia_rop,hold_slack_ns,0.011934
banksia_rop,latency_excess_cycles,9
banksia_rop,max_delays_ns,12.943
banksia_rop,period_ns,0.943
banksia_rop,power_mw,76.9573
banksia_rop,setup_slack_ns,0.007862
banksia_rop,synth_cells,50531
banksia_rop,throughput_ratio,1
banksia_rop,timed_endpoints,32563
banksia_rop,wire_length_um,311802
banksia_rop_eco,bench_cycles_per_pixel,4
banksia_rop_eco,bench_lanes,4
banksia_rop_eco,bench_latency_cycles,13
banksia_rop_eco,cell_area_um2,7752.97
banksia_rop_eco,core_area_um2,16068.2
banksia_rop_eco,die_area_um2,16632.1
banksia_rop_eco,die_aspect_ratio,1.5
banksia_rop_eco,excepted_endpoints,450
banksia_rop_eco,exceptions,20
banksia_rop_eco,hold_slack_ns,0.002933
banksia_rop_eco,latency_excess_cycles,9
banksia_rop_eco,max_delays_ns,12.943
banksia_rop_eco,period_ns,0.943
banksia_rop_eco,power_mw,75.3909
banksia_rop_eco,setup_slack_ns,0.010265
banksia_rop_eco,synth_cells,49740
banksia_rop_eco,throughput_ratio,1
banksia_rop_eco,timed_endpoints,25224
banksia_rop_eco,wire_length_um,287199
banksia_rop_integration,bench_cycles_per_pixel,4
banksia_rop_integration,bench_lanes,4
banksia_rop_integration,bench_latency_cycles,13
banksia_rop_integration,cell_area_um2,7760.55
banksia_rop_integration,core_area_um2,16068.2
banksia_rop_integration,die_area_um2,16632.1
banksia_rop_integration,die_aspect_ratio,1.5
banksia_rop_integration,excepted_endpoints,12100
banksia_rop_integration,exceptions,19
banksia_rop_integration,hold_slack_ns,0.011884
banksia_rop_integration,latency_excess_cycles,9
banksia_rop_integration,max_delays_ns,12.943
banksia_rop_integration,period_ns,0.943
banksia_rop_integration,power_mw,75.4005
banksia_rop_integration,setup_slack_ns,0.010568
banksia_rop_integration,synth_cells,49740
banksia_rop_integration,throughput_ratio,1
banksia_rop_integration,timed_endpoints,31049
banksia_rop_integration,wire_length_um,287827
