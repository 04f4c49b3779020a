name,figure,value
outwash_cpr,bench_latency_cycles,44
outwash_cpr,bench_symbols_per_cycle,32
outwash_cpr,cell_area_um2,10666.7
outwash_cpr,core_area_um2,21068.1
outwash_cpr,die_area_um2,22375.6
outwash_cpr,excepted_endpoints,10146
outwash_cpr,exceptions,10
outwash_cpr,hold_slack_ns,0.005959
outwash_cpr,latency_spread_cycles,0
outwash_cpr,max_delays_ns,10.889
outwash_cpr,period_ns,0.889
outwash_cpr,power_mw,95.9704
outwash_cpr,setup_slack_ns,-0.064843
outwash_cpr,synth_cells,81536
outwash_cpr,timed_endpoints,21476
outwash_cpr,wire_length_um,326896
