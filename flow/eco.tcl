source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# libraries, database and constraints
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
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# the kit has one set of extraction rules, so one spef serves both corners, and it is read once for each
# corner because a single read leaves the fast corner on other values
define_process_corner -ext_model_index 0 X
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# fanout is not counted, because the count crashed the timer (signal 11 in CheckFanouts)
proc report_figures {label} {
  upvar #0 figures figures
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      dict set figures $label "$check wns $corner" [format %.1f [sta::worst_slack -$side -corner $corner]]
      dict set figures $label "$check tns $corner" [format %.1f [sta::total_negative_slack -$side -corner $corner]]
    }
  }
  dict set figures $label "slew violations" [sta::max_slew_violation_count]
  dict set figures $label "capacitance violations" [sta::max_capacitance_violation_count]
  puts "eco $label:"
  dict for {name value} [dict get $figures $label] {
    puts [format "  %-24s %10s" $name $value]
  }
}

# masters and places of the logic cells
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

# figures on the routed database
set spef $::env(OBJECTS_DIR)/eco_before.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_parasitics $spef
report_figures before
set cells_before [cell_state]

# global route
# every signal wire is removed and the design is routed globally again, as at the route stage, because the
# detailed router routes every net again in any case and the global routes that a routed database loads
# from its guides miss pins, which stops the resizer (RSZ-0074) and leaves guides the router cannot follow
remove_fillers
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

# repair
# global routing is made the parasitics source, so that the resizer keeps its routes up to date, and the
# extracted parasitics are read over it, so changed nets take global route estimates and all others keep
# their extracted values
estimate_parasitics -global_routing
read_parasitics $spef
repair_design -verbose
repair_timing -setup -skip_gate_cloning -verbose
# hold repair stops at 1% more cells, because the clock tree stage has spent the hold budget and the misses
# that the tree's skew between corners causes do not yield to more buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1 -skip_gate_cloning -verbose
report_figures repaired
global_route -start_incremental

# scan port buffers
set buffer_master [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set port_pattern {scan_in* scan_out*}
if {[info exists ::env(SLRX_ECO_BUFFERED_PORTS)]} {
  set port_pattern $::env(SLRX_ECO_BUFFERED_PORTS)
}
set port_buffers 0
foreach port [get_ports -quiet $port_pattern] {
  set port_name [get_full_name $port]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set cell [get_cells [[[lindex $iterms 0] getInst] getName]]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      continue
    }
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set name "[regsub -all {[][]} $port_name _]buffer"
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] -location $location \
      -buffer_name $name -net_name ${name}_net
  } else {
    insert_buffer -buffer_cell $buffer_master -load_pins $port -location $location \
      -buffer_name $name -net_name ${name}_net
  }
  puts "eco: $port_name was not buffered, $name inserted"
  incr port_buffers
}

# legalization
# cells that kept their master and place are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# a cluster of hold buffers can find no free site among the locked cells (DPL-0036), and the old cells are
# then released and legalized with the new ones, which moves them as little as the legalizer can
if {[catch {detailed_placement} message]} {
  puts "eco: legalization with [llength $locked] cells locked failed ($message), so they are released"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# cells added, removed and resized
set cells_after [cell_state]
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $state} {
    incr moved
  }
}
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
puts "eco: $added cells added ($port_buffers at scan ports), $removed removed, $resized resized, $moved others moved"

# detailed route
# the router can stop on a pin without an access point (DRT-1231) where its net kept a wire, so that wire
# is removed and the route is run again
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set cleared 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $output] {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      puts "eco: $pin has no access point, the wire of [$net getName] is removed"
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$attempt == 3 || $cleared == 0} {
    utl::error FLW 941 "detailed route failed: $message"
  }
}

# antennas
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 942 "$violations routing violations remain, listed in $::env(REPORTS_DIR)/eco_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 943 "nets are left unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# figures after the eco
set spef $::env(OBJECTS_DIR)/eco_after.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_parasitics $spef
report_figures after
# the repaired column is estimated from global routes for the changed nets, the others are extracted
puts [format "%-24s %10s %10s %10s" "" before repaired after]
dict for {name value} [dict get $figures before] {
  puts [format "%-24s %10s %10s %10s" $name $value [dict get $figures repaired $name] [dict get $figures after $name]]
}
puts [format "%-24s %10s" "cells added" $added]
puts [format "%-24s %10s" "cells removed" $removed]
puts [format "%-24s %10s" "cells resized" $resized]
puts [format "%-24s %10s" "other cells moved" $moved]
puts [format "%-24s %10s" "routing violations" $violations]

write_sdc -no_timestamp [file rootname $::env(SLRX_ECO_RESULT)].sdc
write_db $::env(SLRX_ECO_RESULT)
