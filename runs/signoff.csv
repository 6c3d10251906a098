name,figure,value
ame,bench_cycles_per_ctu,5776
ame,cell_area_um2,10681.9
ame,core_area_um2,36881.7
ame,die_area_um2,37727.8
ame,excepted_endpoints,96
ame,exceptions,6
ame,hold_slack_ns,0.003594
ame,max_delays_ns,0.909
ame,period_ns,0.909
ame,power_mw,77.964
ame,setup_slack_ns,0.011627
ame,synth_cells,55709
ame,timed_endpoints,53492
ame,wire_length_um,709344
