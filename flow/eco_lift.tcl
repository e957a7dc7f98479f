# port registers late on the clock, for the eco stage, in a session of its own between two extractions
# sign-off holds the registers on port paths within 50 ps of the mean clock arrival; in the fourth pass the seven
# ingest port registers over it (worst 65.3 ps at SS) all hang on group buffers that the tree stage added one
# level below their leaf net (flow/clock_groups.tcl); each group buffer that drives a port register later than
# SLRX_ECO_PORT_SKEW_LIFT picoseconds after the mean at the slow corner is lifted onto the input net of the
# buffer that drove its net, so that it adds no level, and a buffer left without loads is removed
# the session repairs nothing: lifting in the repair session stopped the repairs in trials on a test block
# (EST-0104 after the parasitics estimate, signal 11 in setup repair before it); the nets that the lifts change
# lose their wires here, the next extraction leaves them out, and the repair session estimates them from placement
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SLRX_ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SLRX_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_clock.tcl]

proc lift_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set limit [lift_setting SLRX_ECO_PORT_SKEW_LIFT 35]
set port_clock [lift_setting SLRX_ECO_PORT_CLOCK clk]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLRX_ECO_SPEF)
}

# group buffers of late port registers, on the extracted wires
set port_pins [port_register_clock_pins $port_clock]
set offsets [port_register_offsets $port_clock $port_pins]
set late 0
set groups {}
dict for {pin offset} $offsets {
  if {$offset > $limit} {
    incr late
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "" && [regexp {_clock_buffer_\d+$} [[$driver getInst] getName]]} {
      dict set groups [[$driver getInst] getName] 1
    }
  }
}
puts [format "eco lift: %d port registers on %s, worst offset %.1f ps from the mean at the slow corner, %d over %.0f ps, under %d group buffers" \
  [dict size $offsets] $port_clock [worst_offset $offsets] $late $limit [dict size $groups]]

# the lifts; the nets that gain a group buffer lose their wires, and the nets left without loads go with their
# drivers
set lifted [lift_clock_groups [lsort -dictionary [dict keys $groups]]]
set rerouted {}
foreach item $lifted {
  lassign $item buffer net
  set upper [[$buffer findITerm A] getNet]
  puts "eco lift: [$buffer getName] moved from [$net getName] to [$upper getName]"
  if {[$upper getWire] ne "NULL"} {
    odb::dbWire_destroy [$upper getWire]
    dict set rerouted [$upper getName] 1
  }
}
set removed [remove_unloaded_drivers $lifted]
puts "eco lift: [llength $lifted] group buffers lifted, [dict size $rerouted] nets lose their wires, $removed buffers without loads removed"
write_db $::env(SLRX_ECO_RESULT)
