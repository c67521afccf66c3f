name,figure,value,release,commit
cpr_engine,bench_latency_cycles,110,1.1,25fa7bf
cpr_engine,bench_throughput_gbd,4.2508,1.1,25fa7bf
cpr_engine,cell_area_um2,15480.7,1.1,25fa7bf
cpr_engine,core_area_um2,27493.8,1.1,25fa7bf
cpr_engine,die_area_um2,28976.1,1.1,25fa7bf
cpr_engine,excepted_endpoints,0,1.1,25fa7bf
cpr_engine,exceptions,2,1.1,25fa7bf
cpr_engine,hold_slack_ns,0.012163,1.1,25fa7bf
cpr_engine,period_ns,0.941,1.1,25fa7bf
cpr_engine,power_mw,73.2727,1.1,25fa7bf
cpr_engine,setup_slack_ns,0.032536,1.1,25fa7bf
cpr_engine,synth_cells,99086,1.1,25fa7bf
cpr_engine,timed_endpoints,56986,1.1,25fa7bf
cpr_engine,wire_length_um,499998,1.1,25fa7bf
cpr_engine_1125,bench_latency_cycles,110,1.5,524b913
cpr_engine_1125,bench_throughput_gbd,4.4994,1.5,524b913
cpr_engine_1125,cell_area_um2,15757.6,1.5,524b913
cpr_engine_1125,core_area_um2,27493.8,1.5,524b913
cpr_engine_1125,die_area_um2,28976.1,1.5,524b913
cpr_engine_1125,excepted_endpoints,0,1.5,524b913
cpr_engine_1125,exceptions,2,1.5,524b913
cpr_engine_1125,hold_slack_ns,0.011298,1.5,524b913
cpr_engine_1125,period_ns,0.888889,1.5,524b913
cpr_engine_1125,power_mw,76.787,1.5,524b913
cpr_engine_1125,setup_slack_ns,0.030822,1.5,524b913
cpr_engine_1125,synth_cells,101113,1.5,524b913
cpr_engine_1125,timed_endpoints,57440,1.5,524b913
cpr_engine_1125,wire_length_um,501429,1.5,524b913
cpr_engine_compact,bench_latency_cycles,110,1.9,f192fa5
cpr_engine_compact,bench_throughput_gbd,4.2508,1.9,f192fa5
cpr_engine_compact,cell_area_um2,13275.9,1.9,f192fa5
cpr_engine_compact,core_area_um2,24106.1,1.9,f192fa5
cpr_engine_compact,die_area_um2,25496,1.9,f192fa5
cpr_engine_compact,die_aspect,1.50539,1.9,f192fa5
cpr_engine_compact,excepted_endpoints,0,1.9,f192fa5
cpr_engine_compact,exceptions,2,1.9,f192fa5
cpr_engine_compact,hold_slack_ns,0.012007,1.9,f192fa5
cpr_engine_compact,period_ns,0.941,1.9,f192fa5
cpr_engine_compact,power_mw,66.9257,1.9,f192fa5
cpr_engine_compact,setup_slack_ns,0.030341,1.9,f192fa5
cpr_engine_compact,synth_cells,90520,1.9,f192fa5
cpr_engine_compact,timed_endpoints,42252,1.9,f192fa5
cpr_engine_compact,wire_length_um,470028,1.9,f192fa5
cpr_engine_compact_1125,bench_latency_cycles,110,1.9,f192fa5
cpr_engine_compact_1125,bench_throughput_gbd,4.5045,1.9,f192fa5
cpr_engine_compact_1125,cell_area_um2,13431.4,1.9,f192fa5
cpr_engine_compact_1125,core_area_um2,24106.1,1.9,f192fa5
cpr_engine_compact_1125,die_area_um2,25496,1.9,f192fa5
cpr_engine_compact_1125,excepted_endpoints,0,1.9,f192fa5
cpr_engine_compact_1125,exceptions,2,1.9,f192fa5
cpr_engine_compact_1125,hold_slack_ns,0.011811,1.9,f192fa5
cpr_engine_compact_1125,period_ns,0.888889,1.9,f192fa5
cpr_engine_compact_1125,power_mw,72.2127,1.9,f192fa5
cpr_engine_compact_1125,setup_slack_ns,0.029437,1.9,f192fa5
cpr_engine_compact_1125,synth_cells,90520,1.9,f192fa5
cpr_engine_compact_1125,timed_endpoints,42252,1.9,f192fa5
cpr_engine_compact_1125,wire_length_um,475001,1.9,f192fa5
cpr_engine_eco,bench_latency_cycles,110,1.4,4fd8c28
cpr_engine_eco,bench_throughput_gbd,4.2508,1.4,4fd8c28
cpr_engine_eco,cell_area_um2,15514.8,1.4,4fd8c28
cpr_engine_eco,core_area_um2,27493.8,1.4,4fd8c28
cpr_engine_eco,die_area_um2,28976.1,1.4,4fd8c28
cpr_engine_eco,excepted_endpoints,0,1.4,4fd8c28
cpr_engine_eco,exceptions,2,1.4,4fd8c28
cpr_engine_eco,hold_slack_ns,0.010675,1.4,4fd8c28
cpr_engine_eco,period_ns,0.941,1.4,4fd8c28
cpr_engine_eco,power_mw,72.2241,1.4,4fd8c28
cpr_engine_eco,setup_slack_ns,0.032813,1.4,4fd8c28
cpr_engine_eco,synth_cells,99134,1.4,4fd8c28
cpr_engine_eco,timed_endpoints,57436,1.4,4fd8c28
cpr_engine_eco,wire_length_um,495859,1.4,4fd8c28
cpr_pair,bench_latency_cycles,110,1.1,25fa7bf
cpr_pair,bench_throughput_gbd,8.5016,1.1,25fa7bf
cpr_pair,cell_area_um2,74.1247,1.1,25fa7bf
cpr_pair,core_area_um2,63605.3,1.1,25fa7bf
cpr_pair,die_area_um2,64707.5,1.1,25fa7bf
cpr_pair,excepted_endpoints,0,1.1,25fa7bf
cpr_pair,exceptions,2,1.1,25fa7bf
cpr_pair,hold_slack_ns,-0.174091,1.3,094aa37
cpr_pair,period_ns,0.941,1.3,094aa37
cpr_pair,power_mw,146.952,1.1,25fa7bf
cpr_pair,setup_slack_ns,-0.193339,1.3,094aa37
cpr_pair,synth_cells,0,1.1,25fa7bf
cpr_pair,timed_endpoints,1730,1.1,25fa7bf
cpr_pair,wire_length_um,5575.16,1.1,25fa7bf
cpr_pair_1125,bench_latency_cycles,110,1.5,ba01fab
cpr_pair_1125,bench_throughput_gbd,8.9989,1.5,ba01fab
cpr_pair_1125,cell_area_um2,74.1247,1.5,ba01fab
cpr_pair_1125,core_area_um2,63605.3,1.5,ba01fab
cpr_pair_1125,die_area_um2,64707.5,1.5,ba01fab
cpr_pair_1125,excepted_endpoints,0,1.5,ba01fab
cpr_pair_1125,exceptions,2,1.5,ba01fab
cpr_pair_1125,hold_slack_ns,-0.16078,1.5,ba01fab
cpr_pair_1125,period_ns,0.888889,1.5,ba01fab
cpr_pair_1125,power_mw,154.005,1.5,ba01fab
cpr_pair_1125,setup_slack_ns,-0.200322,1.5,ba01fab
cpr_pair_1125,synth_cells,0,1.5,ba01fab
cpr_pair_1125,timed_endpoints,1730,1.5,ba01fab
cpr_pair_1125,wire_length_um,5574.29,1.5,ba01fab
cpr_pair_compact,bench_latency_cycles,110,1.9,f192fa5
cpr_pair_compact,bench_throughput_gbd,8.5016,1.9,f192fa5
cpr_pair_compact,cell_area_um2,74.1247,1.9,f192fa5
cpr_pair_compact,core_area_um2,56294.9,1.9,f192fa5
cpr_pair_compact,die_area_um2,57331.6,1.9,f192fa5
cpr_pair_compact,excepted_endpoints,0,1.9,f192fa5
cpr_pair_compact,exceptions,2,1.9,f192fa5
cpr_pair_compact,hold_slack_ns,-0.144247,1.9,f192fa5
cpr_pair_compact,period_ns,0.941,1.9,f192fa5
cpr_pair_compact,power_mw,134.267,1.9,f192fa5
cpr_pair_compact,setup_slack_ns,-0.186391,1.9,f192fa5
cpr_pair_compact,synth_cells,0,1.9,f192fa5
cpr_pair_compact,timed_endpoints,1730,1.9,f192fa5
cpr_pair_compact,wire_length_um,5530.54,1.9,f192fa5
cpr_pair_compact_1125,bench_latency_cycles,110,1.9,f192fa5
cpr_pair_compact_1125,bench_throughput_gbd,9.009,1.9,f192fa5
cpr_pair_compact_1125,cell_area_um2,74.1247,1.9,f192fa5
cpr_pair_compact_1125,core_area_um2,56294.9,1.9,f192fa5
cpr_pair_compact_1125,die_area_um2,57331.6,1.9,f192fa5
cpr_pair_compact_1125,excepted_endpoints,0,1.9,f192fa5
cpr_pair_compact_1125,exceptions,2,1.9,f192fa5
cpr_pair_compact_1125,hold_slack_ns,-0.153807,1.9,f192fa5
cpr_pair_compact_1125,period_ns,0.888889,1.9,f192fa5
cpr_pair_compact_1125,power_mw,144.855,1.9,f192fa5
cpr_pair_compact_1125,setup_slack_ns,-0.202951,1.9,f192fa5
cpr_pair_compact_1125,synth_cells,0,1.9,f192fa5
cpr_pair_compact_1125,timed_endpoints,1730,1.9,f192fa5
cpr_pair_compact_1125,wire_length_um,5531.11,1.9,f192fa5
