# the FF model written from a session that holds the SS corner as well
source flow/views_load.tcl

define_corners SS FF
read_corner_libraries SS SS
read_corner_libraries FF FF
read_views_database
read_views_parasitics SS SS
read_views_parasitics FF FF
read_sdc $::env(SLRX_VIEWS_SDC)

set_clock_latency -source 0 [all_clocks]
write_model slrx_FF $::env(SLRX_BAD_DIR)/slrx_FF.lib FF
