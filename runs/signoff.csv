name,figure,value
tile,bench_ch_ready_low_cycles,33878
tile,bench_cycles,34888
tile,bench_lanes,16
tile,bench_passes,2
tile,bench_update_cycles,34894
tile,cell_area_um2,5765.02
tile,core_area_um2,16273.1
tile,die_area_um2,16585.6
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.007851
tile,period_ns,0.909
tile,power_mw,67.0084
tile,setup_slack_ns,0.027829
tile,synth_cells,32950
tile,timed_endpoints,28830
tile,wire_length_um,312843
tile-g125,bench_ch_ready_low_cycles,33879
tile-g125,bench_cycles,34889
tile-g125,bench_lanes,16
tile-g125,bench_passes,2
tile-g125,bench_update_cycles,34894
tile-g125,cell_area_um2,5826.01
tile-g125,core_area_um2,16273.1
tile-g125,die_area_um2,16585.6
tile-g125,excepted_endpoints,0
tile-g125,exceptions,4
tile-g125,hold_slack_ns,0.005369
tile-g125,period_ns,0.8
tile-g125,power_mw,74.1525
tile-g125,setup_slack_ns,0.01819
tile-g125,synth_cells,33081
tile-g125,timed_endpoints,28830
tile-g125,wire_length_um,350294
top,bench_ch_ready_low_cycles,33878
top,bench_cycles,34888
top,bench_lanes,16
top,bench_passes,2
top,bench_update_cycles,34894
top,cell_area_um2,9572.92
top,core_area_um2,180816
top,die_area_um2,182957
top,excepted_endpoints,780
top,exceptions,16
top,hold_slack_ns,0.00705
top,max_delays_ns,10.909
top,period_ns,0.909
top,power_mw,548.702
top,setup_slack_ns,0.042193
top,synth_cells,36496
top,timed_endpoints,68524
top,update_lane_cycles,558304
top,wire_length_um,802738
top-eco,bench_ch_ready_low_cycles,33878
top-eco,bench_cycles,34888
top-eco,bench_lanes,16
top-eco,bench_passes,2
top-eco,bench_update_cycles,34894
top-eco,cell_area_um2,9584.57
top-eco,core_area_um2,180816
top-eco,die_area_um2,182957
top-eco,excepted_endpoints,784
top-eco,exceptions,16
top-eco,hold_slack_ns,0.007051
top-eco,max_delays_ns,10.909
top-eco,period_ns,0.909
top-eco,power_mw,548.703
top-eco,setup_slack_ns,0.042193
top-eco,synth_cells,37106
top-eco,timed_endpoints,68528
top-eco,update_lane_cycles,558304
top-eco,wire_length_um,804503
top-g125,bench_ch_ready_low_cycles,33879
top-g125,bench_cycles,34889
top-g125,bench_lanes,16
top-g125,bench_passes,2
top-g125,bench_update_cycles,34894
top-g125,cell_area_um2,9853.44
top-g125,core_area_um2,180816
top-g125,die_area_um2,182957
top-g125,excepted_endpoints,784
top-g125,exceptions,16
top-g125,hold_slack_ns,0.007063
top-g125,max_delays_ns,10.8
top-g125,period_ns,0.8
top-g125,power_mw,607.853
top-g125,setup_slack_ns,0.01776
top-g125,synth_cells,38220
top-g125,timed_endpoints,68528
top-g125,update_lane_cycles,558304
top-g125,wire_length_um,852099
