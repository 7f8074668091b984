name,figure,value
kookaburra,bench_idle_from_ns,596.96
kookaburra,bench_idle_to_ns,1528.8
kookaburra,bench_power_from_ns,24717
kookaburra,bench_power_to_ns,25648.8
kookaburra,bench_quarter_from_ns,7020.19
kookaburra,bench_quarter_to_ns,7952.03
kookaburra,bench_sort_cycles_large,11235
kookaburra,bench_sort_cycles_small,6116
kookaburra,bench_sort_keys_large,4096
kookaburra,bench_sort_keys_small,2048
kookaburra,bench_sort_latency_max,5
kookaburra,bench_tree_cycles,4536
kookaburra,bench_tree_primitives,280
kookaburra,cell_area_um2,10631.1
kookaburra,core_area_um2,26594.6
kookaburra,die_area_um2,28174.6
kookaburra,excepted_endpoints,2846
kookaburra,exceptions,18
kookaburra,hold_slack_ns,0.005098
kookaburra,max_delays_ns,0.909
kookaburra,period_ns,0.909
kookaburra,power_mw,29.6165
kookaburra,setup_slack_ns,0.102624
kookaburra,sort_cycles_per_key,2.49951
kookaburra,sort_overhead_cycles,995
kookaburra,synth_cells,60677
kookaburra,timed_endpoints,58300
kookaburra,wire_length_um,535573
kookaburra_1200mhz,bench_idle_from_ns,596.96
kookaburra_1200mhz,bench_idle_to_ns,1528.8
kookaburra_1200mhz,bench_power_from_ns,24717
kookaburra_1200mhz,bench_power_to_ns,25648.8
kookaburra_1200mhz,bench_quarter_from_ns,7020.19
kookaburra_1200mhz,bench_quarter_to_ns,7952.03
kookaburra_1200mhz,bench_sort_cycles_large,11235
kookaburra_1200mhz,bench_sort_cycles_small,6116
kookaburra_1200mhz,bench_sort_keys_large,4096
kookaburra_1200mhz,bench_sort_keys_small,2048
kookaburra_1200mhz,bench_sort_latency_max,5
kookaburra_1200mhz,bench_tree_cycles,4536
kookaburra_1200mhz,bench_tree_primitives,280
kookaburra_1200mhz,cell_area_um2,10631.1
kookaburra_1200mhz,core_area_um2,26594.6
kookaburra_1200mhz,die_area_um2,28174.6
kookaburra_1200mhz,excepted_endpoints,2846
kookaburra_1200mhz,exceptions,18
kookaburra_1200mhz,hold_slack_ns,0.005098
kookaburra_1200mhz,max_delays_ns,0.833
kookaburra_1200mhz,period_ns,0.833
kookaburra_1200mhz,power_mw,30.614
kookaburra_1200mhz,setup_slack_ns,0.026624
kookaburra_1200mhz,sort_cycles_per_key,2.49951
kookaburra_1200mhz,sort_overhead_cycles,995
kookaburra_1200mhz,synth_cells,60677
kookaburra_1200mhz,timed_endpoints,58300
kookaburra_1200mhz,wire_length_um,535573
kookaburra_compact,bench_idle_from_ns,596.96
kookaburra_compact,bench_idle_to_ns,1528.8
kookaburra_compact,bench_power_from_ns,24717
kookaburra_compact,bench_power_to_ns,25648.8
kookaburra_compact,bench_quarter_from_ns,7020.19
kookaburra_compact,bench_quarter_to_ns,7952.03
kookaburra_compact,bench_sort_cycles_large,11235
kookaburra_compact,bench_sort_cycles_small,6116
kookaburra_compact,bench_sort_keys_large,4096
kookaburra_compact,bench_sort_keys_small,2048
kookaburra_compact,bench_sort_latency_max,5
kookaburra_compact,bench_tree_cycles,4536
kookaburra_compact,bench_tree_primitives,280
kookaburra_compact,cell_area_um2,10607.8
kookaburra_compact,core_area_um2,22588.7
kookaburra_compact,die_area_um2,24198.4
kookaburra_compact,excepted_endpoints,2846
kookaburra_compact,exceptions,18
kookaburra_compact,hold_slack_ns,0.008473
kookaburra_compact,max_delays_ns,0.909
kookaburra_compact,period_ns,0.909
kookaburra_compact,power_mw,29.7585
kookaburra_compact,setup_slack_ns,0.0993
kookaburra_compact,sort_cycles_per_key,2.49951
kookaburra_compact,sort_overhead_cycles,995
kookaburra_compact,synth_cells,60763
kookaburra_compact,timed_endpoints,58544
kookaburra_compact,wire_length_um,534897
kookaburra_compact_rf,bench_idle_from_ns,596.96
kookaburra_compact_rf,bench_idle_to_ns,1528.8
kookaburra_compact_rf,bench_power_from_ns,24717
kookaburra_compact_rf,bench_power_to_ns,25648.8
kookaburra_compact_rf,bench_quarter_from_ns,7020.19
kookaburra_compact_rf,bench_quarter_to_ns,7952.03
kookaburra_compact_rf,bench_sort_cycles_large,11235
kookaburra_compact_rf,bench_sort_cycles_small,6116
kookaburra_compact_rf,bench_sort_keys_large,4096
kookaburra_compact_rf,bench_sort_keys_small,2048
kookaburra_compact_rf,bench_sort_latency_max,5
kookaburra_compact_rf,bench_tree_cycles,4536
kookaburra_compact_rf,bench_tree_primitives,280
kookaburra_compact_rf,cell_area_um2,10624.9
kookaburra_compact_rf,core_area_um2,22588.7
kookaburra_compact_rf,die_area_um2,24198.4
kookaburra_compact_rf,excepted_endpoints,2846
kookaburra_compact_rf,exceptions,18
kookaburra_compact_rf,hold_slack_ns,0.006772
kookaburra_compact_rf,max_delays_ns,0.909
kookaburra_compact_rf,period_ns,0.909
kookaburra_compact_rf,power_mw,30.1529
kookaburra_compact_rf,setup_slack_ns,0.096149
kookaburra_compact_rf,sort_cycles_per_key,2.49951
kookaburra_compact_rf,sort_overhead_cycles,995
kookaburra_compact_rf,synth_cells,60697
kookaburra_compact_rf,timed_endpoints,58614
kookaburra_compact_rf,wire_length_um,525269
kookaburra_eco,bench_idle_from_ns,596.96
kookaburra_eco,bench_idle_to_ns,1528.8
kookaburra_eco,bench_power_from_ns,24717
kookaburra_eco,bench_power_to_ns,25648.8
kookaburra_eco,bench_quarter_from_ns,7020.19
kookaburra_eco,bench_quarter_to_ns,7952.03
kookaburra_eco,bench_sort_cycles_large,11235
kookaburra_eco,bench_sort_cycles_small,6116
kookaburra_eco,bench_sort_keys_large,4096
kookaburra_eco,bench_sort_keys_small,2048
kookaburra_eco,bench_sort_latency_max,5
kookaburra_eco,bench_tree_cycles,4536
kookaburra_eco,bench_tree_primitives,280
kookaburra_eco,cell_area_um2,10631.1
kookaburra_eco,core_area_um2,26594.6
kookaburra_eco,die_area_um2,28174.6
kookaburra_eco,excepted_endpoints,2846
kookaburra_eco,exceptions,18
kookaburra_eco,hold_slack_ns,0.005098
kookaburra_eco,max_delays_ns,0.909
kookaburra_eco,period_ns,0.909
kookaburra_eco,power_mw,29.6165
kookaburra_eco,setup_slack_ns,0.102624
kookaburra_eco,sort_cycles_per_key,2.49951
kookaburra_eco,sort_overhead_cycles,995
kookaburra_eco,synth_cells,60605
kookaburra_eco,timed_endpoints,58586
kookaburra_eco,wire_length_um,535607
kookaburra_eco_1200mhz,bench_idle_from_ns,596.96
kookaburra_eco_1200mhz,bench_idle_to_ns,1528.8
kookaburra_eco_1200mhz,bench_power_from_ns,24717
kookaburra_eco_1200mhz,bench_power_to_ns,25648.8
kookaburra_eco_1200mhz,bench_quarter_from_ns,7020.19
kookaburra_eco_1200mhz,bench_quarter_to_ns,7952.03
kookaburra_eco_1200mhz,bench_sort_cycles_large,11235
kookaburra_eco_1200mhz,bench_sort_cycles_small,6116
kookaburra_eco_1200mhz,bench_sort_keys_large,4096
kookaburra_eco_1200mhz,bench_sort_keys_small,2048
kookaburra_eco_1200mhz,bench_sort_latency_max,5
kookaburra_eco_1200mhz,bench_tree_cycles,4536
kookaburra_eco_1200mhz,bench_tree_primitives,280
kookaburra_eco_1200mhz,cell_area_um2,10631.1
kookaburra_eco_1200mhz,core_area_um2,26594.6
kookaburra_eco_1200mhz,die_area_um2,28174.6
kookaburra_eco_1200mhz,excepted_endpoints,2846
kookaburra_eco_1200mhz,exceptions,18
kookaburra_eco_1200mhz,hold_slack_ns,0.005098
kookaburra_eco_1200mhz,max_delays_ns,0.833
kookaburra_eco_1200mhz,period_ns,0.833
kookaburra_eco_1200mhz,power_mw,30.614
kookaburra_eco_1200mhz,setup_slack_ns,0.026624
kookaburra_eco_1200mhz,sort_cycles_per_key,2.49951
kookaburra_eco_1200mhz,sort_overhead_cycles,995
kookaburra_eco_1200mhz,synth_cells,60605
kookaburra_eco_1200mhz,timed_endpoints,58586
kookaburra_eco_1200mhz,wire_length_um,535607
