name,figure,value
cpr_engine,bench_latency_cycles,110
cpr_engine,bench_throughput_gbd,4.2508
cpr_engine,cell_area_um2,15480.7
cpr_engine,core_area_um2,27493.8
cpr_engine,die_area_um2,28976.1
cpr_engine,excepted_endpoints,0
cpr_engine,exceptions,2
cpr_engine,hold_slack_ns,0.012163
cpr_engine,period_ns,0.941
cpr_engine,power_mw,73.2727
cpr_engine,setup_slack_ns,0.032536
cpr_engine,synth_cells,99086
cpr_engine,timed_endpoints,56986
cpr_engine,wire_length_um,499998
cpr_engine_eco,bench_latency_cycles,110
cpr_engine_eco,bench_throughput_gbd,4.2508
cpr_engine_eco,cell_area_um2,15487.4
cpr_engine_eco,core_area_um2,27493.8
cpr_engine_eco,die_area_um2,28976.1
cpr_engine_eco,excepted_endpoints,0
cpr_engine_eco,exceptions,2
cpr_engine_eco,hold_slack_ns,0.012163
cpr_engine_eco,period_ns,0.941
cpr_engine_eco,power_mw,73.2963
cpr_engine_eco,setup_slack_ns,0.032536
cpr_engine_eco,synth_cells,98051
cpr_engine_eco,timed_endpoints,56990
cpr_engine_eco,wire_length_um,501681
cpr_pair,bench_latency_cycles,110
cpr_pair,bench_throughput_gbd,8.5016
cpr_pair,cell_area_um2,74.1247
cpr_pair,core_area_um2,63605.3
cpr_pair,die_area_um2,64707.5
cpr_pair,excepted_endpoints,0
cpr_pair,exceptions,2
cpr_pair,hold_slack_ns,-0.174091
cpr_pair,period_ns,0.941
cpr_pair,power_mw,146.952
cpr_pair,setup_slack_ns,-0.193339
cpr_pair,synth_cells,0
cpr_pair,timed_endpoints,1730
cpr_pair,wire_length_um,5575.16
