name,figure,value
slrx,bench_symbol_cycles,3168
slrx,bench_turnaround_cycles,108
slrx,cell_area_um2,14592.5
slrx,core_area_um2,65340.6
slrx,die_area_um2,68027.1
slrx,excepted_endpoints,11156
slrx,exceptions,11
slrx,hold_slack_ns,0.003048
slrx,max_delays_ns,10.7
slrx,period_ns,1
slrx,power_mw,60.4833
slrx,setup_slack_ns,0.030949
slrx,synth_cells,103503
slrx,timed_endpoints,50814
slrx,wire_length_um,817884
