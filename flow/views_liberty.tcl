source [file join [file dirname [info script]] views_load.tcl]

# one corner a session: with several loaded, the fast model takes the slow corner's clock-to-output delays
set corner [views_corner]
read_corner_libraries $corner
read_views_database
read_views_parasitics $corner

# constraints of the func mode without set_driving_cell, because write_timing_model would count the port driver into every arc
read_sdc [views_setting SLRX_VIEWS_SDC]

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
write_model slrx_$corner [views_setting SLRX_VIEWS_OUT]
