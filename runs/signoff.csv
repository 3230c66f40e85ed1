name,figure,value
cpr_tile,bench_cycles,3000
cpr_tile,cell_area_um2,3949.65
cpr_tile,core_area_um2,6307.31
cpr_tile,die_area_um2,6677.06
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.008197
cpr_tile,period_ns,0.8888
cpr_tile,power_mw,18.5645
cpr_tile,setup_slack_ns,0.021438
cpr_tile,synth_cells,24346
cpr_tile,timed_endpoints,13728
cpr_tile,wire_length_um,122799
