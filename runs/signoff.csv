name,figure,value
dfe,bench_echo_lags_matched,3
dfe,bench_latency_cycles,22
dfe,bench_mbist_begin_ns,111756
dfe,bench_mbist_cycles,55300
dfe,bench_mbist_end_ns,554156
dfe,bench_symbol_cycles,11
dfe,cell_area_um2,1.91473e+06
dfe,core_area_um2,4.69318e+06
dfe,die_area_um2,4.79032e+06
dfe,excepted_endpoints,50
dfe,exceptions,7
dfe,hold_slack_ns,0.088634
dfe,latency_spread_cycles,0
dfe,max_delays_ns,8
dfe,period_ns,8
dfe,power_mw,104.697
dfe,setup_slack_ns,0.303014
dfe,synth_cells,89210
dfe,timed_endpoints,92120
dfe,wire_length_um,6.42044e+06
dfe-eco1,bench_echo_lags_matched,3
dfe-eco1,bench_latency_cycles,22
dfe-eco1,bench_mbist_begin_ns,111756
dfe-eco1,bench_mbist_cycles,55300
dfe-eco1,bench_mbist_end_ns,554156
dfe-eco1,bench_symbol_cycles,11
dfe-eco1,cell_area_um2,1.90622e+06
dfe-eco1,core_area_um2,4.694e+06
dfe-eco1,die_area_um2,4.79115e+06
dfe-eco1,excepted_endpoints,46
dfe-eco1,exceptions,7
dfe-eco1,hold_slack_ns,0.07709
dfe-eco1,latency_spread_cycles,0
dfe-eco1,max_delays_ns,8
dfe-eco1,period_ns,8
dfe-eco1,power_mw,103.91
dfe-eco1,setup_slack_ns,0.235462
dfe-eco1,synth_cells,89256
dfe-eco1,timed_endpoints,91958
dfe-eco1,wire_length_um,6.38465e+06
