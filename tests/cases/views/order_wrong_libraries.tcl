# the TT model written from the FF libraries under its own name
source flow/views_load.tcl

read_corner_libraries FF
read_views_database
read_views_parasitics TT
read_sdc $::env(SLRX_VIEWS_SDC)

set_clock_latency -source 0 [all_clocks]
write_model slrx_TT $::env(SLRX_BAD_DIR)/slrx_TT.lib
