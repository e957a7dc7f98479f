name,figure,value
slrx,bench_symbol_cycles,3168
slrx,bench_turnaround_cycles,64
slrx,cell_area_um2,14262.7
slrx,core_area_um2,65340.6
slrx,die_area_um2,68027.1
slrx,excepted_endpoints,11674
slrx,exceptions,11
slrx,hold_slack_ns,0.002294
slrx,max_delays_ns,10.7
slrx,period_ns,1
slrx,power_mw,60.5782
slrx,setup_slack_ns,-0.022314
slrx,synth_cells,98206
slrx,timed_endpoints,52424
slrx,wire_length_um,823705
