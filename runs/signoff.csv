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
ame_crossing,bench_cycles_per_ctu,5675
ame_crossing,cell_area_um2,11468.4
ame_crossing,core_area_um2,36881.7
ame_crossing,die_area_um2,37727.8
ame_crossing,excepted_endpoints,48
ame_crossing,exceptions,6
ame_crossing,hold_slack_ns,0.006049
ame_crossing,max_delays_ns,0.909
ame_crossing,period_ns,0.909
ame_crossing,power_mw,79.6589
ame_crossing,setup_slack_ns,0.025157
ame_crossing,synth_cells,61059
ame_crossing,timed_endpoints,56076
ame_crossing,wire_length_um,794257
ame_eco,bench_cycles_per_ctu,5675
ame_eco,cell_area_um2,11338
ame_eco,cells_changed,647
ame_eco,core_area_um2,36881.7
ame_eco,die_area_um2,37727.8
ame_eco,excepted_endpoints,48
ame_eco,exceptions,6
ame_eco,hold_slack_ns,0.006061
ame_eco,max_delays_ns,0.909
ame_eco,period_ns,0.909
ame_eco,power_mw,79.6037
ame_eco,setup_slack_ns,0.025154
ame_eco,synth_cells,60165
ame_eco,timed_endpoints,56076
ame_eco,wire_length_um,781253
ame_fallback,bench_cycles_per_ctu,5675
ame_fallback,cell_area_um2,11468.5
ame_fallback,core_area_um2,36881.7
ame_fallback,die_area_um2,37727.8
ame_fallback,excepted_endpoints,48
ame_fallback,exceptions,6
ame_fallback,hold_slack_ns,0.006049
ame_fallback,max_delays_ns,0.909
ame_fallback,period_ns,0.909
ame_fallback,power_mw,79.6589
ame_fallback,setup_slack_ns,0.025158
ame_fallback,synth_cells,61060
ame_fallback,timed_endpoints,56076
ame_fallback,wire_length_um,794261
ame_spare,bench_cycles_per_ctu,5675
ame_spare,cell_area_um2,11357.2
ame_spare,core_area_um2,36881.7
ame_spare,die_area_um2,37727.8
ame_spare,excepted_endpoints,48
ame_spare,exceptions,6
ame_spare,hold_slack_ns,0.006061
ame_spare,max_delays_ns,0.909
ame_spare,period_ns,0.909
ame_spare,power_mw,79.604
ame_spare,setup_slack_ns,0.025154
ame_spare,synth_cells,60165
ame_spare,timed_endpoints,56076
ame_spare,wire_length_um,781344
