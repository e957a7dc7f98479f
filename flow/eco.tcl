# libraries, database and constraints (flow/eco_session.tcl)
source [file join [file dirname [info script]] eco_session.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] clock_groups.tcl]

# settings of the stage (eco_setting in flow/eco_clock.tcl)
# sign-off limits clock pin slew to 60 ps at the typical corner; the flow times the slow corner, whose slew is
# higher, so a net is split where any clock pin on it is over this figure at the slow corner
set clock_slew_limit [eco_setting SLRX_ECO_CLOCK_SLEW 50]
# a cluster of clock pins that one new buffer drives spans at most this many microns in x and in y
set cluster_span [eco_setting SLRX_ECO_CLUSTER_SPAN 30]
set clock_buffer_master [eco_setting SLRX_ECO_CLOCK_BUFFER BUFx12_ASAP7_75t_L]
# margins on a globally routed input are wider, because the detailed route follows the repairs: on the fourth
# pass, the route stage's repairs on global-route parasitics left -10.3 ps of setup at the slow corner and -25.1
# ps of hold at the fast one once the block was routed and extracted, and the threshold swaps after the route
# take only a few picoseconds a path; a 15 ps hold margin found 5,441 endpoints in a trial on the fifth pass's
# outline and stopped at the 2% cap with 2,395 buffers
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set setup_margin [eco_setting SLRX_ECO_SETUP_MARGIN [expr {$routed ? 10 : 20}]]
set hold_margin [eco_setting SLRX_ECO_HOLD_MARGIN [expr {$routed ? 8 : 12}]]
# sign-off holds the registers on port paths within 50 ps of the mean clock arrival; the figures below give the
# worst offset at the slow corner on this clock
set port_clock [eco_setting SLRX_ECO_PORT_CLOCK clk]
# all: every signal wire is removed after the edits and the detailed router routes the block afresh on the new
# guides; changed: only the nets whose pins changed or moved lose their wires
set reroute [eco_setting SLRX_ECO_REROUTE all]
if {$reroute ni {all changed}} {
  utl::error FLW 944 "SLRX_ECO_REROUTE must be all or changed, not $reroute"
}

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
  set slow [slow_clock_pins $::clock_slew_limit]
  dict set figures $label "clock pins over limit" [llength $slow]
  set worst 0
  foreach pin $slow {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  dict set figures $label "worst clock pin slew" [format %.1f $worst]
  set offsets [port_register_offsets $::port_clock [port_register_clock_pins $::port_clock]]
  dict set figures $label "port registers" [dict size $offsets]
  dict set figures $label "port register offset" [format %.1f [worst_offset $offsets]]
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

# the pins of a net with the master, place and orientation of their cells, so that a net whose pins changed
# or moved is found after the edits
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routed_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}


# figures on a routed input, with the parasitics that flow/eco_extract.tcl extracted in a session of its own
# an input without wires is routed globally here, and the repairs then route each net that they change
# incrementally, as ORFS's repair after global routing does; in a trial that read the global router's
# estimates from SPEF instead, each changed net took a placement estimate, and setup repair went from -33.9
# to -49.8 ps in ten moves on the LLR port's long nets
if {$routed} {
  set spef $::env(SLRX_ECO_SPEF)
  read_parasitics $spef
  read_constraints
  read_parasitics $spef
} else {
  # the resizer legalizes each buffer that it inserts while it routes incrementally, which raised SIGFPE in
  # the legalizer (Opendp::pointOffMacro) until the legalizer had run once in the session
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  source [eco_setting SLRX_ECO_GLOBAL_ROUTE_TCL flow/global_route.tcl]
  set_thread_count $::env(NUM_CORES)
  global_route
  estimate_parasitics -global_routing
  read_constraints
  estimate_parasitics -global_routing
}
report_figures before
set cells_before [cell_state]
remove_fillers
set signatures_before [routed_signatures]

# on a routed input, changed nets are estimated from placement, and every other net keeps its extracted
# values; the nets that flow/eco_lift.tcl changed have no wires and no extracted values, so that their pins
# count no wire in the figures before the repairs (the lift session reports its own)
if {$routed} {
  estimate_parasitics -placement
  read_parasitics $spef
}

# 1. clock pin slew, by grouping far clock pins under buffers of their own (flow/clock_groups.tcl)
# the new group buffers are then lifted to the level of the buffer that drove the split net, which drives nothing
# after that and is removed: in the fourth pass, the seven ingest port registers that sign-off found over 50 ps
# after the mean arrival (worst 65.3 ps at SS) all hang on groups that the tree stage added one level below
# their net
proc group_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_clock_buffer_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set old_group_names [group_buffer_names]
set clock_buffers [split_slow_clock_nets $clock_slew_limit $cluster_span $clock_buffer_master eco_clock]
set eco_group_names [lmap name [group_buffer_names] {
  if {$name in $old_group_names} { continue } else { set name }
}]
set eco_groups [lift_clock_groups [lsort -dictionary $eco_group_names]]
puts "eco: [llength $eco_groups] new clock group buffers lifted"

# 2. slew and capacitance with the test controls free
# the flow mode holds scan_mode at 0, under which the reset bypass select is constant, so no repair in the
# flow sees the nets that it drives; sign-off times their slew and load in every mode
set free_ports [get_ports [eco_setting SLRX_ECO_FREE_PORTS scan_mode]]
# the fourth pass's fresh route left 18 pins up to 21% over the limit where this repair had met it on
# estimated wires, so it aims 10% under the limit, and the fix stage (flow/eco_fix.tcl) takes the rest after the route
unset_case_analysis $free_ports
repair_design -slew_margin 10 -verbose
set_case_analysis 0 $free_ports

# 3. setup by sizing and buffering
# on a test block, this repair crashed (signal 11 in the global router, from pin swapping or buffering) where
# the stage read its own earlier result instead of the route stage's database and no clock group had been
# inserted before it, with or without the lifts of flow/eco_lift.tcl; the flow always reads the route stage's
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose

# 4. hold, both corners timed with extracted wires
# hold repair stops at 2% more cells; where it stops there (RSZ-0060), the misses left are reported below
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -skip_gate_cloning -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}
report_figures repaired

# buffers that drive nothing after the lifts are removed once the repairs, which estimate the changed nets, are done
puts "eco: [remove_unloaded_drivers $eco_groups] clock buffers without loads removed"

# legalization
# cells that kept their master and place are locked, so that only new and resized cells move; the buffers that
# flow/eco_lift.tcl gives port registers stand on their registers until here, and are never locked (on the
# fourth pass one stayed locked on its register, DPL-0033)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && ![string match eco_port_buffer_* $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# a cluster of new buffers can find no free site among the locked cells (DPL-0036), and the old cells are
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
puts "eco: $added cells added ($clock_buffers clock), $removed removed, $resized resized, $moved others moved"

# wires of changed nets
# a net keeps its wires only where its pins, their cells' masters and places are as before; every other net
# loses them and is routed again, and the detailed router leaves the nets that keep their wires alone in its
# first passes
set kept 0
set cleared 0
set cleared_names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {$reroute eq "changed" && [dict exists $signatures_before $name]
      && [dict get $signatures_before $name] eq [net_signature $net]} {
    incr kept
  } else {
    odb::dbWire_destroy [$net getWire]
    lappend cleared_names $name
    incr cleared
  }
}

# pins without an access point
# the detailed router stops (DRT-1231) on a pin that has lost its access point, for instance beside a new
# cell, where its net kept a wire; in the third pass that cost a restart of the router, so the access points
# are computed here and such nets lose their wires before routing; macro pins, which carry no preferred access
# point in the database, are left out (in the fourth pass all 1,312 nets flagged so were SRAM pin nets); in the
# fourth pass the router still stopped so in its third iteration, on an ingest skid register pin whose net had
# kept its wire, after two whole-die iterations of about 50 minutes each, which is why every wire is removed by
# default (SLRX_ECO_REROUTE all)
set_thread_count $::env(NUM_CORES)
if {$reroute eq "changed"} {
  pin_access
}
set no_access 0
foreach net [$block getNets] {
  if {$reroute ne "changed" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point, the wire of [$net getName] is removed"
      odb::dbWire_destroy [$net getWire]
      lappend cleared_names [$net getName]
      incr cleared
      incr kept -1
      incr no_access
      break
    }
  }
}
puts "eco: $no_access nets lose their wires for a pin without an access point"
set stream [open $::env(OBJECTS_DIR)/eco_rerouted_nets.txt w]
puts $stream [join [lsort $cleared_names] \n]
close $stream

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $kept nets keep their wires, $cleared lose them, $unrouted nets to route"

# global route
# guides for every net, with the route stage's layer reductions; the detailed router routes the nets without
# wires and leaves the others as they are in its first passes
source [eco_setting SLRX_ECO_GLOBAL_ROUTE_TCL flow/global_route.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# detailed route and antennas (flow/eco_detail.tcl)
source [file join [file dirname [info script]] eco_detail.tcl]
set violations [eco_detailed_route eco]

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# the result is written before the extraction for the figures below marks its wires
write_sdc -no_timestamp [file rootname $::env(SLRX_ECO_RESULT)].sdc
write_db $::env(SLRX_ECO_RESULT)

# figures after the eco
set spef $::env(OBJECTS_DIR)/eco_after.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_parasitics $spef
report_figures after
# the repaired column is estimated from placement for the changed nets, the others are extracted
puts [format "%-24s %10s %10s %10s" "" before repaired after]
dict for {name value} [dict get $figures before] {
  puts [format "%-24s %10s %10s %10s" $name $value [dict get $figures repaired $name] [dict get $figures after $name]]
}
puts [format "%-24s %10s" "cells added" $added]
puts [format "%-24s %10s" "cells removed" $removed]
puts [format "%-24s %10s" "cells resized" $resized]
puts [format "%-24s %10s" "other cells moved" $moved]
puts [format "%-24s %10s" "clock buffers" $clock_buffers]
puts [format "%-24s %10s" "nets routed again" $cleared]
puts [format "%-24s %10s" "routing violations" $violations]
