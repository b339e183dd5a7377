name,figure,value
dfe,bench_latency_cycles,22
dfe,bench_symbol_cycles,11
dfe,cell_area_um2,1.8261e+06
dfe,core_area_um2,4.64873e+06
dfe,die_area_um2,4.7454e+06
dfe,excepted_endpoints,38
dfe,exceptions,7
dfe,hold_slack_ns,0.050317
dfe,latency_spread_cycles,0
dfe,max_delays_ns,8
dfe,period_ns,8
dfe,power_mw,102.068
dfe,setup_slack_ns,0.182008
dfe,synth_cells,85407
dfe,timed_endpoints,72679
dfe,wire_length_um,5.47881e+06
