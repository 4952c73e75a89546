name,figure,value
btr_port,bench_cycles,8082
btr_port,bench_steady_end_ns,3676.07
btr_port,bench_steady_start_ns,772.149
btr_port,bench_symbols_per_cycle,11.7093
btr_port,bench_symbols_per_cycle_port0,11.7095
btr_port,bench_symbols_per_cycle_port1,11.7093
btr_port,bench_symbols_per_cycle_port2,11.7098
btr_port,bench_symbols_per_cycle_port3,11.7096
btr_port,cell_area_um2,5581.94
btr_port,core_area_um2,11349.7
btr_port,die_area_um2,11827.3
btr_port,excepted_endpoints,7656
btr_port,exceptions,13
btr_port,hold_slack_ns,0.005175
btr_port,max_delays_ns,10.941
btr_port,period_ns,0.941
btr_port,power_mw,31.2656
btr_port,setup_slack_ns,0.011088
btr_port,synth_cells,38714
btr_port,timed_endpoints,18974
btr_port,wire_length_um,141306
btr_port_eco,bench_cycles,8380
btr_port_eco,bench_steady_end_ns,3969.67
btr_port_eco,bench_steady_start_ns,1065.74
btr_port_eco,bench_symbols_per_cycle,11.7093
btr_port_eco,bench_symbols_per_cycle_port0,11.7095
btr_port_eco,bench_symbols_per_cycle_port1,11.7093
btr_port_eco,bench_symbols_per_cycle_port2,11.7098
btr_port_eco,bench_symbols_per_cycle_port3,11.7096
btr_port_eco,cell_area_um2,5602.54
btr_port_eco,core_area_um2,11349.7
btr_port_eco,die_area_um2,11827.3
btr_port_eco,excepted_endpoints,7706
btr_port_eco,exceptions,13
btr_port_eco,hold_slack_ns,0.005175
btr_port_eco,max_delays_ns,10.941
btr_port_eco,period_ns,0.941
btr_port_eco,power_mw,31.368
btr_port_eco,setup_slack_ns,0.012832
btr_port_eco,synth_cells,38206
btr_port_eco,timed_endpoints,19099
btr_port_eco,wire_length_um,142414
btr_port_eco2,bench_cycles,8380
btr_port_eco2,bench_steady_end_ns,3969.67
btr_port_eco2,bench_steady_start_ns,1065.74
btr_port_eco2,bench_symbols_per_cycle,11.7093
btr_port_eco2,bench_symbols_per_cycle_port0,11.7095
btr_port_eco2,bench_symbols_per_cycle_port1,11.7093
btr_port_eco2,bench_symbols_per_cycle_port2,11.7098
btr_port_eco2,bench_symbols_per_cycle_port3,11.7096
btr_port_eco2,cell_area_um2,5627.4
btr_port_eco2,core_area_um2,11349.7
btr_port_eco2,die_area_um2,11827.3
btr_port_eco2,excepted_endpoints,7704
btr_port_eco2,exceptions,13
btr_port_eco2,hold_slack_ns,0.005175
btr_port_eco2,max_delays_ns,10.941
btr_port_eco2,period_ns,0.941
btr_port_eco2,power_mw,31.3678
btr_port_eco2,setup_slack_ns,0.012814
btr_port_eco2,synth_cells,38207
btr_port_eco2,timed_endpoints,19098
btr_port_eco2,wire_length_um,142551
btr_top,bench_cycles,8082
btr_top,bench_steady_end_ns,3676.07
btr_top,bench_steady_start_ns,772.149
btr_top,bench_symbols_per_cycle,11.7093
btr_top,bench_symbols_per_cycle_port0,11.7095
btr_top,bench_symbols_per_cycle_port1,11.7093
btr_top,bench_symbols_per_cycle_port2,11.7098
btr_top,bench_symbols_per_cycle_port3,11.7096
btr_top,cell_area_um2,2169.21
btr_top,core_area_um2,74180.6
btr_top,die_area_um2,75431.1
btr_top,excepted_endpoints,9402
btr_top,exceptions,21
btr_top,hold_slack_ns,0.005464
btr_top,max_delays_ns,10.941
btr_top,period_ns,0.941
btr_top,power_mw,140.873
btr_top,setup_slack_ns,0.01403
btr_top,synth_cells,11935
btr_top,timed_endpoints,14822
btr_top,wire_length_um,138675
btr_top_eco,bench_cycles,8380
btr_top_eco,bench_steady_end_ns,3969.67
btr_top_eco,bench_steady_start_ns,1065.74
btr_top_eco,bench_symbols_per_cycle,11.7093
btr_top_eco,bench_symbols_per_cycle_port0,11.7095
btr_top_eco,bench_symbols_per_cycle_port1,11.7093
btr_top_eco,bench_symbols_per_cycle_port2,11.7098
btr_top_eco,bench_symbols_per_cycle_port3,11.7096
btr_top_eco,cell_area_um2,2170.71
btr_top_eco,core_area_um2,74180.6
btr_top_eco,die_area_um2,75431.1
btr_top_eco,excepted_endpoints,9402
btr_top_eco,exceptions,21
btr_top_eco,hold_slack_ns,0.005464
btr_top_eco,max_delays_ns,10.941
btr_top_eco,period_ns,0.941
btr_top_eco,power_mw,141.29
btr_top_eco,setup_slack_ns,0.033652
btr_top_eco,synth_cells,11935
btr_top_eco,timed_endpoints,14822
btr_top_eco,wire_length_um,138730
btr_top_eco2,bench_cycles,8380
btr_top_eco2,bench_steady_end_ns,3969.67
btr_top_eco2,bench_steady_start_ns,1065.74
btr_top_eco2,bench_symbols_per_cycle,11.7093
btr_top_eco2,bench_symbols_per_cycle_port0,11.7095
btr_top_eco2,bench_symbols_per_cycle_port1,11.7093
btr_top_eco2,bench_symbols_per_cycle_port2,11.7098
btr_top_eco2,bench_symbols_per_cycle_port3,11.7096
btr_top_eco2,cell_area_um2,2212.57
btr_top_eco2,core_area_um2,74180.6
btr_top_eco2,die_area_um2,75431.1
btr_top_eco2,excepted_endpoints,9400
btr_top_eco2,exceptions,21
btr_top_eco2,hold_slack_ns,0.005535
btr_top_eco2,max_delays_ns,10.941
btr_top_eco2,period_ns,0.941
btr_top_eco2,power_mw,141.365
btr_top_eco2,setup_slack_ns,0.03764
btr_top_eco2,synth_cells,11936
btr_top_eco2,timed_endpoints,14821
btr_top_eco2,wire_length_um,138965
