name,figure,value
slrx,bench_symbol_cycles,3168
slrx,bench_turnaround_cycles,60
slrx,cell_area_um2,14462.7
slrx,core_area_um2,64515
slrx,die_area_um2,67184.6
slrx,excepted_endpoints,11150
slrx,exceptions,11
slrx,hold_slack_ns,-0.006156
slrx,max_delays_ns,10.7
slrx,period_ns,1
slrx,power_mw,60.3956
slrx,setup_slack_ns,0.010374
slrx,synth_cells,101790
slrx,timed_endpoints,50766
slrx,wire_length_um,813075
