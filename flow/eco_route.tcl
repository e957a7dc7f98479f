# routes the nets that flow/eco_fix.tcl changed on the routed block, fills it, and reports its timing on a new
# extraction
# libraries, database and constraints (flow/eco_session.tcl)
source [file join [file dirname [info script]] eco_session.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

# SLRX_ECO_RELEASE: nets whose wires the fix stage's check (flow/eco_check.tcl) found at a routing marker of a
# net routed here before; their wires are removed, so that they are routed again in this session
set released 0
if {[info exists ::env(SLRX_ECO_RELEASE)] && $::env(SLRX_ECO_RELEASE) ne ""} {
  set channel [open $::env(SLRX_ECO_RELEASE)]
  foreach name [split [string trim [read $channel]]] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 951 "net $name to route again has no wire"
    }
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    incr released
  }
  close $channel
  puts "eco route: $released nets released by the check to route again"
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "eco route: [llength $unrouted] nets to route"
# the nets routed in this session join the list that the check (flow/eco_check.tcl) reads
set channel [open $::env(SLRX_ECO_ROUTED_NETS) a]
foreach name $unrouted {
  puts $channel $name
}
close $channel

set violations 0
if {[llength $unrouted] > 0} {
  # guides for the nets without wires, with the route stage's layer reductions; the global router routes only
  # the nets that have no wires (12 nets on the fifth pass's block, in 10 seconds); an incremental global route
  # (-start_incremental, then -end_incremental) in a session that changed no net routed none of them
  source [eco_setting SLRX_ECO_GLOBAL_ROUTE_TCL flow/global_route.tcl]
  set_thread_count $::env(NUM_CORES)
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt

  # the detailed route of those nets alone, with every other wire held as fixed special wiring (flow/eco_hold.tcl):
  # on the fifth pass's block the router otherwise took pin access and two passes of 44 minutes at 8 threads,
  # left about 600 violations on a block that had none, and stopped once on DRT-1231; held, 12 nets routed clean
  # in two passes, 12 minutes at 4 threads
  source [file join [file dirname [info script]] eco_detail.tcl]
  source [file join [file dirname [info script]] eco_hold.tcl]
  set routed {}
  foreach name $unrouted {
    lappend routed [$block findNet $name]
  }
  set held [eco_hold_wires $routed]
  eco_clear_pin_access
  # a changed net that the held wiring leaves no room for ends with a marker, and the check that follows
  # releases the held net at it, so that both are routed again; only that error (FLW-0942) is let through
  if {[catch {eco_detailed_route eco_route} message]} {
    if {![string match "*FLW-0942*" $message]} {
      error $message
    }
    set violations [drt::detailed_route_num_drvs]
    puts "eco route: $violations routing violations left to the check"
  }
  eco_release_wires $held
  if {![design_is_routed]} {
    utl::error FLW 945 "nets are left unrouted once the held wires are back"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas_block.log
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

write_db $::env(SLRX_ECO_RESULT)

# figures on the extraction of the result, made after the database is written because extraction marks its
# wires; the constraints are read between two reads of the parasitics, as in every session of the stage, and
# the flow mode's go with the result, for the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_route.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
write_sdc -no_timestamp [file rootname $::env(SLRX_ECO_RESULT)].sdc
foreach corner $::env(CORNERS) {
  puts [format "eco route: %-7s setup wns %7.1f tns %8.1f  hold wns %7.1f tns %8.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts "eco route: [sta::max_slew_violation_count] slew violations, [sta::max_capacitance_violation_count] capacitance violations, $violations routing violations"
