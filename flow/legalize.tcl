# legal copy of the global placement, without repair, for the ci checks
read_db $::env(SLRX_GLOBAL_DB)
detailed_placement
check_placement -verbose
write_db $::env(SLRX_LEGAL_DB)
