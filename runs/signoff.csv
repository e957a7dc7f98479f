name,figure,value
slrx,bench_symbol_cycles,3168
slrx,bench_turnaround_cycles,60
slrx,cell_area_um2,14490.8
slrx,core_area_um2,65340.6
slrx,die_area_um2,68027.1
slrx,excepted_endpoints,11152
slrx,exceptions,11
slrx,hold_slack_ns,0.003008
slrx,max_delays_ns,10.7
slrx,period_ns,1
slrx,power_mw,60.3887
slrx,setup_slack_ns,0.004185
slrx,synth_cells,101790
slrx,timed_endpoints,50796
slrx,wire_length_um,807245
