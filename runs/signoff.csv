name,figure,value
slrx,bench_symbol_cycles,3168
slrx,bench_turnaround_cycles,60
slrx,cell_area_um2,14219.3
slrx,core_area_um2,62906.9
slrx,die_area_um2,65536
slrx,excepted_endpoints,11149
slrx,exceptions,13
slrx,hold_slack_ns,-0.027317
slrx,max_delays_ns,6.5
slrx,period_ns,1
slrx,power_mw,60.2192
slrx,setup_slack_ns,-0.888857
slrx,synth_cells,102150
slrx,timed_endpoints,50764
slrx,wire_length_um,764122
