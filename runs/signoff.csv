name,figure,value
dfe,bench_latency_cycles,22
dfe,bench_symbol_cycles,11
dfe,cell_area_um2,1.83958e+06
dfe,core_area_um2,4.64873e+06
dfe,die_area_um2,4.7454e+06
dfe,excepted_endpoints,46
dfe,exceptions,7
dfe,hold_slack_ns,0.07465
dfe,latency_spread_cycles,0
dfe,max_delays_ns,8
dfe,period_ns,8
dfe,power_mw,102.291
dfe,setup_slack_ns,0.282525
dfe,synth_cells,85453
dfe,timed_endpoints,88652
dfe,wire_length_um,5.5427e+06
