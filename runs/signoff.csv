name,figure,value
outwash_cpr,bench_latency_cycles,44
outwash_cpr,bench_symbols_per_cycle,32
outwash_cpr,cell_area_um2,10628
outwash_cpr,core_area_um2,20771.7
outwash_cpr,die_area_um2,22070.2
outwash_cpr,excepted_endpoints,11164
outwash_cpr,exceptions,10
outwash_cpr,hold_slack_ns,0.009711
outwash_cpr,latency_spread_cycles,0
outwash_cpr,max_delays_ns,10.889
outwash_cpr,period_ns,0.889
outwash_cpr,power_mw,95.0056
outwash_cpr,setup_slack_ns,0.021186
outwash_cpr,synth_cells,83334
outwash_cpr,timed_endpoints,23512
outwash_cpr,wire_length_um,318539
