name,figure,value
ame,bench_cycles_per_ctu,5675
ame,cell_area_um2,11287
ame,core_area_um2,36881.7
ame,die_area_um2,37727.8
ame,excepted_endpoints,48
ame,exceptions,6
ame,hold_slack_ns,0.006041
ame,max_delays_ns,0.909
ame,period_ns,0.909
ame,power_mw,79.4188
ame,setup_slack_ns,0.025154
ame,synth_cells,59581
ame,timed_endpoints,56076
ame,wire_length_um,778118
