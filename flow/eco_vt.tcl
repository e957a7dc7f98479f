# libraries, database and constraints (flow/eco_session.tcl)
source [file join [file dirname [info script]] eco_session.tcl]

# the LVT, SLVT and RVT versions of a cell share its footprint and pin shapes and differ only in their implant
# layers, so a swap needs no new wire, and the extraction of the routed block stays valid for the whole session
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLRX_ECO_SPEF)
}
read_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLRX_ECO_SPEF)
}

# settings of the step
# hold slack that the swaps aim for at the fast corner, and setup slack that a swapped cell must keep on its
# pins; sign-off also times a typical corner that the flow does not load, where the fourth pass missed hold
# by 1.6 ps on a path that missed by 4.5 ps at the fast corner
set hold_target [eco_setting SLRX_ECO_VT_HOLD_TARGET 3]
set setup_keep [eco_setting SLRX_ECO_VT_SETUP_KEEP 15]
set slvt_limit [eco_setting SLRX_ECO_VT_SLVT_SHARE 24]
set fast_corner [lindex $::env(CORNERS) end]
set slow_corner [lindex $::env(CORNERS) 0]

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc vt_master {master vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name
  return $name
}

# cells are named as in the database, whose names escape brackets, so that replace_cell finds them
proc master_of {name} {
  return [[[$::block findInst $name] getMaster] getName]
}

proc cell_name {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master]
}

# worst setup slack over the pins of a cell
proc pin_slack {name side} {
  set worst 1e3
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells and SLVT cells, counted once and kept by swap_vt
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cell_count
    if {[vt_of [$master getName]] eq "SL"} {
      incr slvt_count
    }
  }
}

proc slvt_share {} {
  return [expr {100.0 * $::slvt_count / $::cell_count}]
}

proc swap_vt {name master} {
  set old [master_of $name]
  replace_cell $name $master
  incr ::slvt_count [expr {([vt_of $master] eq "SL") - ([vt_of $old] eq "SL")}]
}

proc slew_violations {} {
  set file [file join $::env(OBJECTS_DIR) eco_vt_slew.rpt]
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 951 "read [llength $pins] slew violations from $file, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

proc report_vt_figures {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco vt %-7s %-5s setup wns %7.1f  hold wns %7.1f  hold tns %8.1f" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
  puts [format "eco vt %-7s slew violations %d, SLVT %.2f%%" $label [sta::max_slew_violation_count] [slvt_share]]
}

# endpoints under a slack, each with the cells of its worst path from the endpoint back to the launching
# register or input port, and then the launching flip-flop; paths are read before any swap, because a swap
# invalidates them
proc endpoint_paths {side corner slack} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $slack] {
    set endpoint [$path_end pin]
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        if {$pin eq $endpoint} {
          continue
        }
        break
      }
      set name [cell_name $pin]
      if {[is_register [master_of $name]] && $pin ne $endpoint} {
        if {[regexp {^(SDF|DFF)} [master_of $name]]} {
          lappend cells $name
        }
        break
      }
      if {[$pin is_driver] && $name ni $cells} {
        lappend cells $name
      }
    }
    lappend endpoints $endpoint $cells
  }
  return $endpoints
}

report_vt_figures before
set slew_count [sta::max_slew_violation_count]

# setup
# the cells of the worst path to each endpoint under zero at the slow corner are made one threshold step
# faster (RVT to LVT, LVT to SLVT) within the SLVT share until the endpoint is met; a swap is undone where it
# leaves a pin of the cell under the hold target
set setup_swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set endpoints [endpoint_paths max $slow_corner 0]
  set swapped 0
  foreach {endpoint cells} $endpoints {
    if {[get_property $endpoint slack_max] >= 0} {
      continue
    }
    foreach name $cells {
      set master [master_of $name]
      set faster [dict get {R L L SL SL {} {} {}} [vt_of $master]]
      if {$faster eq "" || ($faster eq "SL" && [slvt_share] >= $slvt_limit)} {
        continue
      }
      set hold_before [pin_slack $name min]
      swap_vt $name [vt_master $master $faster]
      if {[pin_slack $name min] < min($hold_before, $hold_target)} {
        swap_vt $name $master
        continue
      }
      lappend setup_swaps $name
      incr swapped
      if {[get_property $endpoint slack_max] >= 0} {
        break
      }
    }
  }
  puts "eco vt: setup round $round, [expr {[llength $endpoints] / 2}] endpoints under zero, $swapped cells made faster"
  if {$swapped == 0} {
    break
  }
}
report_vt_figures setup

# hold
# the cells of the worst path to each endpoint under the target at the fast corner are slowed one threshold
# step (SLVT to LVT, LVT to RVT) until the endpoint reaches the target; a swap is undone where it leaves a pin
# of the cell under the setup margin or adds a slew violation
set hold_swaps {}
for {set round 1} {$round <= 6} {incr round} {
  set endpoints [endpoint_paths min $fast_corner $hold_target]
  set swapped 0
  foreach {endpoint cells} $endpoints {
    if {[get_property $endpoint slack_min] >= $hold_target} {
      continue
    }
    foreach name $cells {
      set master [master_of $name]
      set slower [dict get {SL L L R R {} {} {}} [vt_of $master]]
      if {$slower eq "" || [pin_slack $name max] < $setup_keep} {
        continue
      }
      swap_vt $name [vt_master $master $slower]
      if {[pin_slack $name max] < $setup_keep || [sta::max_slew_violation_count] > $slew_count} {
        swap_vt $name $master
        continue
      }
      lappend hold_swaps $name
      incr swapped
      if {[get_property $endpoint slack_min] >= $hold_target} {
        break
      }
    }
  }
  puts "eco vt: hold round $round, [expr {[llength $endpoints] / 2}] endpoints under the target, $swapped cells slowed"
  if {$swapped == 0} {
    break
  }
}
foreach {endpoint cells} [endpoint_paths min $fast_corner 0] {
  puts [format "eco vt: hold miss left %7.1f ps at %s" [get_property $endpoint slack_min] [get_full_name $endpoint]]
}
foreach {endpoint cells} [endpoint_paths max $slow_corner 0] {
  puts [format "eco vt: setup miss left %7.1f ps at %s" [get_property $endpoint slack_max] [get_full_name $endpoint]]
}
report_vt_figures hold

# slew
# the driver of each net with a pin over its limit is made one threshold step faster, within the SLVT share;
# a swap that costs hold slack under the target at any pin of the net is undone
set slew_swaps {}
for {set round 1} {$round <= 2} {incr round} {
  set swapped 0
  foreach name [slew_violations] {
    regsub -all {([][])} $name {\\\1} pattern
    set pin [get_pins $pattern]
    if {[$pin is_driver]} {
      set driver $pin
    } else {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    }
    if {$driver eq "" || [$driver is_top_level_port]} {
      continue
    }
    set cell [cell_name $driver]
    set master [master_of $cell]
    set faster [dict get {R L L SL SL {} {} {}} [vt_of $master]]
    if {$faster eq "" || $cell in $slew_swaps || ($faster eq "SL" && [slvt_share] >= $slvt_limit)} {
      continue
    }
    set hold_before [sta::worst_slack -min -corner $fast_corner]
    swap_vt $cell [vt_master $master $faster]
    if {[sta::worst_slack -min -corner $fast_corner] < min($hold_before, $hold_target)} {
      swap_vt $cell $master
      continue
    }
    lappend slew_swaps $cell
    incr swapped
  }
  puts "eco vt: slew round $round, $swapped drivers made faster"
  if {$swapped == 0} {
    break
  }
}
report_vt_figures slew

set stream [open [file join $::env(OBJECTS_DIR) eco_vt_swaps.txt] w]
foreach name $setup_swaps {
  puts $stream "setup $name [master_of $name]"
}
foreach name $hold_swaps {
  puts $stream "hold $name [master_of $name]"
}
foreach name $slew_swaps {
  puts $stream "slew $name [master_of $name]"
}
close $stream
puts "eco vt: [llength $setup_swaps] cells made faster for setup, [llength $hold_swaps] slowed for hold, [llength $slew_swaps] drivers made faster for slew"

write_sdc -no_timestamp [file rootname $::env(SLRX_ECO_RESULT)].sdc
write_db $::env(SLRX_ECO_RESULT)
