name,figure,value
cpr_tile,bench_cycles,3000
cpr_tile,cell_area_um2,3940.45
cpr_tile,core_area_um2,6307.31
cpr_tile,die_area_um2,6677.06
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.009647
cpr_tile,period_ns,0.8888
cpr_tile,power_mw,17.278
cpr_tile,setup_slack_ns,0.024409
cpr_tile,synth_cells,23858
cpr_tile,timed_endpoints,13728
cpr_tile,wire_length_um,107503
cpr_top,bench_cycles,4015
cpr_top,bench_loop_latency_cycles,14
cpr_top,bench_sustained_end_ns,3370.4
cpr_top,bench_sustained_start_ns,1208.9
cpr_top,bench_symbol_errors,0
cpr_top,bench_symbols_per_cycle,32
cpr_top,cell_area_um2,3772.49
cpr_top,core_area_um2,105543
cpr_top,die_area_um2,107044
cpr_top,excepted_endpoints,972
cpr_top,exceptions,18
cpr_top,hold_slack_ns,0.01004
cpr_top,max_delays_ns,10.8888
cpr_top,period_ns,0.8888
cpr_top,power_mw,175.832
cpr_top,setup_slack_ns,0.06652
cpr_top,synth_cells,18221
cpr_top,timed_endpoints,21718
cpr_top,wire_length_um,459456
cpr_top_eco,bench_cycles,4015
cpr_top_eco,bench_loop_latency_cycles,14
cpr_top_eco,bench_sustained_end_ns,3370.4
cpr_top_eco,bench_sustained_start_ns,1208.9
cpr_top_eco,bench_symbol_errors,0
cpr_top_eco,bench_symbols_per_cycle,32
cpr_top_eco,cell_area_um2,4078.67
cpr_top_eco,core_area_um2,105543
cpr_top_eco,die_area_um2,107044
cpr_top_eco,excepted_endpoints,972
cpr_top_eco,exceptions,18
cpr_top_eco,hold_slack_ns,0.009454
cpr_top_eco,max_delays_ns,10.8888
cpr_top_eco,period_ns,0.8888
cpr_top_eco,power_mw,176.349
cpr_top_eco,setup_slack_ns,0.065057
cpr_top_eco,synth_cells,18218
cpr_top_eco,timed_endpoints,21704
cpr_top_eco,wire_length_um,468541
cpr_top_metal,bench_cycles,4015
cpr_top_metal,bench_loop_latency_cycles,14
cpr_top_metal,bench_sustained_end_ns,3370.4
cpr_top_metal,bench_sustained_start_ns,1208.9
cpr_top_metal,bench_symbol_errors,0
cpr_top_metal,bench_symbols_per_cycle,32
cpr_top_metal,cell_area_um2,4078.67
cpr_top_metal,core_area_um2,105543
cpr_top_metal,die_area_um2,107044
cpr_top_metal,excepted_endpoints,972
cpr_top_metal,exceptions,18
cpr_top_metal,hold_slack_ns,0.009454
cpr_top_metal,max_delays_ns,10.8888
cpr_top_metal,period_ns,0.8888
cpr_top_metal,power_mw,176.351
cpr_top_metal,setup_slack_ns,0.065057
cpr_top_metal,synth_cells,18253
cpr_top_metal,timed_endpoints,21708
cpr_top_metal,wire_length_um,469190
