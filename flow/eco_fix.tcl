# the last repairs on the routed block, timed on its extraction, one session a mode (SLRX_MODE): threshold swaps
# for setup, hold and slew, and then buffers where the swaps are not enough; the new buffers are placed and
# legalized beside locked cells, the nets that they change lose their wires, and flow/eco_route.tcl routes them
# libraries, database and constraints (flow/eco_session.tcl); the stage loads every corner of CORNERS
source [file join [file dirname [info script]] eco_session.tcl]

# the LVT, SLVT and RVT versions of a cell share its footprint and pin shapes and differ only in their implant
# layers, so a swap needs no new wire, and the extraction of the routed block stays valid for the whole session
# nets without wires (those that an earlier session of the stage changed) keep placement estimates, every other
# net its extracted values
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLRX_ECO_SPEF)
}
read_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLRX_ECO_SPEF)
}

# settings of the step
# hold slack that the repairs aim for at every loaded corner, and setup slack that a swapped cell must keep on
# its pins; the fifth pass's swaps took hold paths at the fast corner only and left a hold miss at the slow one
set hold_target [eco_setting SLRX_ECO_VT_HOLD_TARGET 3]
set setup_keep [eco_setting SLRX_ECO_VT_SETUP_KEEP 15]
set slvt_limit [eco_setting SLRX_ECO_VT_SLVT_SHARE 24]
set slow_corner [lindex $::env(CORNERS) 0]
# swaps: 0 leaves the thresholds as they are (the shift mode session, whose setup times a 10 ns clock and so
# would allow swaps that functional setup cannot take)
set do_swaps [eco_setting SLRX_ECO_FIX_SWAPS 1]
# scan only: hold buffers only in front of scan inputs (SI) and at paths from the scan input ports, which
# functional timing does not use
set scan_only [eco_setting SLRX_ECO_FIX_SCAN_ONLY 0]
set hold_buffer_master [eco_setting SLRX_ECO_FIX_HOLD_BUFFER BUFx2_ASAP7_75t_R]
set slew_buffer_master [eco_setting SLRX_ECO_FIX_SLEW_BUFFER BUFx4f_ASAP7_75t_L]
set max_hold_buffers [eco_setting SLRX_ECO_FIX_HOLD_BUFFERS 4]
set prefix [eco_setting SLRX_ECO_FIX_PREFIX eco_fix]
set ::sdc_mode [eco_setting SLRX_MODE flow]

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
  set file [file join $::env(OBJECTS_DIR) eco_fix_slew.rpt]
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
    puts [format "eco fix %-8s %-7s %-7s setup wns %7.1f  hold wns %7.1f  hold tns %8.1f" $::sdc_mode $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
  puts [format "eco fix %-8s %-7s slew violations %d, SLVT %.2f%%" $::sdc_mode $label [sta::max_slew_violation_count] [slvt_share]]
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

# hold endpoints under a slack at any loaded corner, each with the cells of its worst path at the corner where
# it is worst
proc hold_endpoints {slack} {
  set worst {}
  set paths {}
  foreach corner $::env(CORNERS) {
    foreach {endpoint cells} [endpoint_paths min $corner $slack] {
      set value [get_property $endpoint slack_min]
      set key [get_full_name $endpoint]
      if {![dict exists $worst $key]} {
        dict set worst $key $value
        dict set paths $key [list $endpoint $cells]
      }
    }
  }
  set endpoints {}
  dict for {key entry} $paths {
    lappend endpoints {*}$entry
  }
  return $endpoints
}

# the hold endpoints that the scan-only session repairs: scan inputs of flip-flops and the scan output ports
proc is_scan_endpoint {endpoint} {
  if {[$endpoint is_top_level_port]} {
    return [string match scan_out* [get_full_name $endpoint]]
  }
  return [expr {[get_property $endpoint lib_pin_name] eq "SI"}]
}

report_vt_figures before
set slew_count [sta::max_slew_violation_count]

# setup
# the cells of the worst path to each endpoint under zero at the slow corner are made one threshold step
# faster (RVT to LVT, LVT to SLVT) within the SLVT share until the endpoint is met; a swap is undone where it
# leaves a pin of the cell under the hold target
set setup_swaps {}
for {set round 1} {$do_swaps && $round <= 4} {incr round} {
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
  puts "eco fix: setup round $round, [expr {[llength $endpoints] / 2}] endpoints under zero, $swapped cells made faster"
  if {$swapped == 0} {
    break
  }
}
report_vt_figures setup

# hold
# the cells of the worst path to each endpoint under the target at any corner are slowed one threshold step
# (SLVT to LVT, LVT to RVT) until the endpoint reaches the target; a swap is undone where it leaves a pin of
# the cell under the setup margin or adds a slew violation
set hold_swaps {}
for {set round 1} {$do_swaps && $round <= 6} {incr round} {
  set endpoints [hold_endpoints $hold_target]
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
  puts "eco fix: hold round $round, [expr {[llength $endpoints] / 2}] endpoints under the target, $swapped cells slowed"
  if {$swapped == 0} {
    break
  }
}
report_vt_figures hold

# slew
# the driver of each net with a pin over its limit is made one threshold step faster, within the SLVT share;
# a swap that costs hold slack under the target at any pin of the net is undone
proc slew_driver {name} {
  regsub -all {([][])} $name {\\\1} pattern
  set pin [get_pins $pattern]
  if {[$pin is_driver]} {
    return $pin
  }
  return [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
}
set slew_swaps {}
for {set round 1} {$do_swaps && $round <= 2} {incr round} {
  set swapped 0
  foreach name [slew_violations] {
    set driver [slew_driver $name]
    if {$driver eq "" || [$driver is_top_level_port]} {
      continue
    }
    set cell [cell_name $driver]
    set master [master_of $cell]
    set faster [dict get {R L L SL SL {} {} {}} [vt_of $master]]
    if {$faster eq "" || $cell in $slew_swaps || ($faster eq "SL" && [slvt_share] >= $slvt_limit)} {
      continue
    }
    set hold_before [sta::worst_slack -min]
    swap_vt $cell [vt_master $master $faster]
    if {[sta::worst_slack -min] < min($hold_before, $hold_target)} {
      swap_vt $cell $master
      continue
    }
    lappend slew_swaps $cell
    incr swapped
  }
  puts "eco fix: slew round $round, $swapped drivers made faster"
  if {$swapped == 0} {
    break
  }
}
report_vt_figures slew

# buffers
# a new buffer is placed where its loads are, connected by the database, whose changes the timer follows; the
# nets that it changes have no parasitics until they are routed, so the timer counts their pins' load only:
# the net ahead of a hold buffer loses its wire load, which makes the buffer's input early and the hold slack
# that the session reads lower than the routed one
set new_cells {}
set changed_nets {}
proc buffer_loads {master_name name loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "no master $master_name"
  }
  set old [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $old
  [$inst findITerm Y] connect $net
  dict set ::changed_nets [$old getName] 1
  dict set ::changed_nets [$net getName] 1
  lappend ::new_cells $name
  return $inst
}

# takes a buffer out again and reconnects its loads to its input net
proc unbuffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  dict unset ::changed_nets [$out getName]
  odb::dbNet_destroy $out
  set ::new_cells [lsearch -all -inline -not -exact $::new_cells $name]
  # the timer is brought up to date at once: on the tenth pass's block, a buffer taken out on a side branch and
  # the next one placed without an update between them left the session reading -1,088.5 ps of setup at SS,
  # where a new session on the same result read -19.9 ps, and so did this session with the update
  sta::worst_slack -max -corner [lindex $::env(CORNERS) 0]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# hold: a chain of up to SLRX_ECO_FIX_HOLD_BUFFERS buffers in front of each endpoint still under the target,
# one at a time until the endpoint reaches it; a buffer that leaves the endpoint's setup slack under the margin
# is taken out again; an output port is left as it is
set hold_buffers 0
set hold_left {}
set count 0
foreach {endpoint cells} [hold_endpoints $hold_target] {
  if {[$endpoint is_top_level_port] || ($scan_only && ![is_scan_endpoint $endpoint])} {
    lappend hold_left $endpoint
    continue
  }
  set iterm [sta::sta_to_db_pin $endpoint]
  for {set n 0} {$n < $max_hold_buffers && [get_property $endpoint slack_min] < $hold_target} {incr n} {
    lassign [iterm_xy $iterm] x y
    set inst [buffer_loads $hold_buffer_master ${prefix}_hold_[incr count] [list $iterm] $x $y]
    if {[get_property $endpoint slack_max] < $setup_keep} {
      unbuffer $inst
      break
    }
    incr hold_buffers
  }
  if {[get_property $endpoint slack_min] < $hold_target} {
    lappend hold_left $endpoint
  }
}
puts "eco fix: $hold_buffers hold buffers"

# hold on a side branch: an endpoint left under the target sits on a tight setup path too, so a buffer at the
# endpoint delays that path as well; the buffer goes instead at the input pin nearest the endpoint on its worst
# hold path whose own setup slack stays at the margin with the buffer, and so delays only the paths through
# that pin; the path is read again after each buffer, up to SLRX_ECO_FIX_BRANCH_BUFFERS an endpoint
set max_branch_buffers [eco_setting SLRX_ECO_FIX_BRANCH_BUFFERS 6]
set branch_buffers 0
set branch_left {}
foreach endpoint $hold_left {
  if {[$endpoint is_top_level_port] || ($scan_only && ![is_scan_endpoint $endpoint])} {
    lappend branch_left $endpoint
    continue
  }
  set refused {}
  set added 0
  while {$added < $max_branch_buffers && [get_property $endpoint slack_min] < $hold_target} {
    set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 \
      -endpoint_path_count 1] 0]
    set target ""
    foreach pin [[$path_end path] pins] {
      if {$pin eq $endpoint || [$pin is_top_level_port]} {
        continue
      }
      set name [cell_name $pin]
      if {[is_register [master_of $name]]} {
        break
      }
      if {![$pin is_driver] && [get_full_name $pin] ni $refused && [get_property $pin slack_max] >= $setup_keep} {
        set target $pin
        break
      }
    }
    if {$target eq ""} {
      break
    }
    set iterm [sta::sta_to_db_pin $target]
    lassign [iterm_xy $iterm] x y
    set inst [buffer_loads $hold_buffer_master ${prefix}_branch_[incr count] [list $iterm] $x $y]
    if {[get_property $target slack_max] < $setup_keep} {
      unbuffer $inst
      lappend refused [get_full_name $target]
      continue
    }
    puts [format "eco fix: branch buffer at %s for %s, hold %.1f ps" [get_full_name $target] \
      [get_full_name $endpoint] [get_property $endpoint slack_min]]
    incr added
    incr branch_buffers
  }
  if {[get_property $endpoint slack_min] < $hold_target} {
    lappend branch_left $endpoint
  }
}
set hold_left $branch_left
puts "eco fix: $branch_buffers branch buffers"
report_vt_figures buffers

# slew: a net with a pin over its limit less SLRX_ECO_FIX_SLEW_MARGIN percent gets one buffer halfway between its
# driver and the centroid of its loads, which drives every load; the nets are all taken before the first buffer,
# so that a net's buffer is not buffered again for its next pin; clock nets are left to the clock stages
set slew_margin [eco_setting SLRX_ECO_FIX_SLEW_MARGIN 3]
set slew_limit [eco_setting SLRX_ECO_FIX_SLEW_LIMIT 320]
set_max_transition [expr {$slew_limit * (1 - $slew_margin / 100.0)}] [current_design]
set slew_nets {}
foreach name [slew_violations] {
  set driver [slew_driver $name]
  if {$driver eq ""} {
    continue
  }
  set dbnet [sta::sta_to_db_net [get_nets -of_objects $driver]]
  if {[$dbnet getSigType] eq "CLOCK" || [dict exists $slew_nets [$dbnet getName]]} {
    continue
  }
  dict set slew_nets [$dbnet getName] [list $driver $dbnet]
}
set slew_buffers 0
dict for {net_name entry} $slew_nets {
  lassign $entry driver dbnet
  if {[$driver is_top_level_port]} {
    set box [[lindex [$dbnet getBTerms] 0] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [iterm_xy [sta::sta_to_db_pin $driver]] dx dy
  }
  set loads {}
  set sx 0
  set sy 0
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [iterm_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set x [expr {($dx + $sx / [llength $loads]) / 2.0}]
  set y [expr {($dy + $sy / [llength $loads]) / 2.0}]
  puts "eco fix: slew buffer on $net_name, [llength $loads] loads"
  buffer_loads $slew_buffer_master ${prefix}_slew_[incr count] $loads $x $y
  incr slew_buffers
}
set_max_transition $slew_limit [current_design]
puts "eco fix: $slew_buffers slew buffers"

foreach endpoint $hold_left {
  puts [format "eco fix: hold miss left %7.1f ps at %s" [get_property $endpoint slack_min] [get_full_name $endpoint]]
}
foreach {endpoint cells} [endpoint_paths max $slow_corner 0] {
  puts [format "eco fix: setup miss left %7.1f ps at %s" [get_property $endpoint slack_max] [get_full_name $endpoint]]
}
report_vt_figures after

# legalization of the new buffers beside locked cells, and the wires of the nets that they changed
if {[llength $new_cells] > 0} {
  remove_fillers
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set stream [open [file join $::env(OBJECTS_DIR) eco_fix_$sdc_mode.txt] w]
foreach name $setup_swaps {
  puts $stream "setup $name [master_of $name]"
}
foreach name $hold_swaps {
  puts $stream "hold $name [master_of $name]"
}
foreach name $slew_swaps {
  puts $stream "slew $name [master_of $name]"
}
foreach name $new_cells {
  set inst [$block findInst $name]
  puts $stream "buffer $name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $stream "net $name"
}
close $stream
puts "eco fix: [llength $setup_swaps] cells made faster for setup, [llength $hold_swaps] slowed for hold, [llength $slew_swaps] drivers made faster for slew, $hold_buffers hold buffers, $slew_buffers slew buffers, [dict size $changed_nets] nets to route"

write_db $::env(SLRX_ECO_RESULT)
