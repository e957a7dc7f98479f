# the detailed route of the eco stages (flow/eco.tcl, flow/eco_route.tcl), with its reports named by stem
# the router can stop on a pin without an access point (DRT-1231) where its net kept a wire, so that wire is
# removed and the route is run again; antennas are repaired in up to three rounds; returns the number of
# routing violations, which must be zero
proc eco_detailed_route {stem} {
  set block [ord::get_db_block]
  set_thread_count $::env(NUM_CORES)
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set access 0
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $output] {
      set net [[$block findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} {
        puts "$stem: $pin has no access point, the wire of [$net getName] is removed"
        odb::dbWire_destroy [$net getWire]
        incr access
      }
    }
    if {$attempt == 3 || $access == 0} {
      utl::error FLW 941 "detailed route failed: $message"
    }
  }

  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 942 "$violations routing violations remain, listed in $::env(REPORTS_DIR)/${stem}_drc.rpt"
  }
  if {![design_is_routed]} {
    utl::error FLW 943 "nets are left unrouted"
  }
  return $violations
}
