name,figure,value
ame,bench_cycles_per_ctu,5776
ame,cell_area_um2,10847.3
ame,core_area_um2,36881.7
ame,die_area_um2,37727.8
ame,excepted_endpoints,48
ame,exceptions,6
ame,hold_slack_ns,0.007553
ame,max_delays_ns,0.909
ame,period_ns,0.909
ame,power_mw,78.7278
ame,setup_slack_ns,0.010838
ame,synth_cells,57212
ame,timed_endpoints,52820
ame,wire_length_um,763270
