name,figure,value
cpr_engine,bench_latency_cycles,110
cpr_engine,bench_throughput_gbd,4.2508
cpr_engine,cell_area_um2,15280
cpr_engine,core_area_um2,27493.8
cpr_engine,die_area_um2,28976.1
cpr_engine,excepted_endpoints,0
cpr_engine,exceptions,2
cpr_engine,hold_slack_ns,0.011486
cpr_engine,period_ns,0.941
cpr_engine,power_mw,83.2517
cpr_engine,setup_slack_ns,0.035447
cpr_engine,synth_cells,98744
cpr_engine,timed_endpoints,56906
cpr_engine,wire_length_um,489567
