name,figure,value
dfe,bench_latency_cycles,22
dfe,bench_mbist_begin_ns,111756
dfe,bench_mbist_cycles,55300
dfe,bench_mbist_end_ns,554156
dfe,bench_symbol_cycles,11
dfe,cell_area_um2,1.90273e+06
dfe,core_area_um2,4.694e+06
dfe,die_area_um2,4.79115e+06
dfe,excepted_endpoints,46
dfe,exceptions,7
dfe,hold_slack_ns,0.065076
dfe,latency_spread_cycles,0
dfe,max_delays_ns,8
dfe,period_ns,8
dfe,power_mw,104.44
dfe,setup_slack_ns,0.213272
dfe,synth_cells,89111
dfe,timed_endpoints,91958
dfe,wire_length_um,6.35136e+06
