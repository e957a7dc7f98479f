# parasitics of the stage's input database, in a session of its own
# extract_parasitics leaves marks on the wires of the database that it reads, and the detailed router, run
# later in the same session, then found pins of unchanged nets unconnected in trials; so the eco stage reads
# this session's spef and never extracts before it routes
# one corner's libraries give the units
foreach library $::env([string toupper [lindex $::env(CORNERS) 0]]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SLRX_ECO_DB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# a database from the global route stage has no signal wires, so its nets are routed globally again, which also
# routes the nets that the lift session changed, and their estimates are written instead
# SLRX_ECO_NAMED_DB: nets named as instances are renamed (flow/net_names.tcl) and the database is written there
# before the extraction, which would mark its wires; the parasitics then name those nets as the new database does
if {[info exists ::env(SLRX_ECO_NAMED_DB)] && $::env(SLRX_ECO_NAMED_DB) ne ""} {
  source [file join [file dirname [info script]] net_names.tcl]
  puts "eco extract: [rename_nets_apart_from_instances] nets renamed apart from their instances"
  write_db $::env(SLRX_ECO_NAMED_DB)
}

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SLRX_ECO_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] global_route.tcl]
  set_thread_count $::env(NUM_CORES)
  global_route
  estimate_parasitics -global_routing -spef_file $::env(SLRX_ECO_SPEF)
}
