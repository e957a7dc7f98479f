# extraction of the routed database for the eco stage, in a session of its own
# extract_parasitics leaves marks on the wires of the database that it reads, and the detailed router, run
# later in the same session, then found pins of unchanged nets unconnected in trials; so the eco stage reads
# this session's spef and never extracts before it routes
# one corner's libraries give the units
foreach library $::env([string toupper [lindex $::env(CORNERS) 0]]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SLRX_ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SLRX_ECO_SPEF)
