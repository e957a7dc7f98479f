# a sample pin moved to the north edge on M5
read_db $::env(SLRX_CHECK_DB)
place_pin -pin_name {smp_tdata[0]} -layer M5 -location {58.0 464.0} -pin_size {0.024 0.048} -force_to_die_boundary
write_db $::env(SLRX_DAMAGED_DB)
