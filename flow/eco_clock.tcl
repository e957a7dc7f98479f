# clock group buffers and port register arrivals, for the eco stage (flow/eco_lift.tcl, flow/eco.tcl)

# a setting of the stage from the environment, or its default
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# clock group buffers
# a group buffer that flow/clock_groups.tcl inserts adds one buffer level to the pins that it drives; lifting it
# onto the input net of the buffer that drove its net takes that level out again, so that its pins keep the
# arrival that the tree gave the net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# lifts each named group buffer whose net is driven by a buffer; returns {buffer old_net} for each lifted one
proc lift_clock_groups {names} {
  set block [ord::get_db_block]
  set lifted {}
  foreach name $names {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set input [$buffer findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL"} {
      continue
    }
    $input disconnect
    $input connect $upper
    lappend lifted [list $buffer $net]
  }
  return $lifted
}

proc restore_clock_group {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}

# removes the buffers that drive nothing after a lift, with their nets; in the repair session this runs after
# the repairs, so that no net is destroyed while the parasitics estimator tracks it
proc remove_unloaded_drivers {lifted} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique [lmap item $lifted {[lindex $item 1] getName}]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1} {
      continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# registers on port paths: those that an input port reaches and those that reach an output port; the offsets
# below keep the ones on the clock that they measure; scan enable is held low while they are traced, as in
# the func mode that sign-off's port skew item reads (the flow mode leaves it free, and every flip-flop's
# scan input then counts, 11,737 registers in a trial against sign-off's 342)
proc port_register_clock_pins {clock} {
  set scan_enable [get_ports -quiet [eco_setting SLRX_ECO_SCAN_ENABLE scan_en]]
  if {$scan_enable ne ""} {
    set_case_analysis 0 $scan_enable
  }
  set pins [traced_port_register_clock_pins]
  if {$scan_enable ne ""} {
    unset_case_analysis $scan_enable
  }
  return $pins
}


proc traced_port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} {
      continue
    }
    lappend inputs $port
  }
  set instances {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set instances [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set instances [get_full_name [$pin instance]] 1
    }
  }
  set pins {}
  foreach name [dict keys $instances] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# worst late port register at the slow corner, in picoseconds over the mean of all the clock's registers
proc port_register_offsets {clock pins} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set mean [dict get $means slow]
  set offsets {}
  foreach pin $pins {
    if {[dict exists $latencies $pin slow]} {
      dict set offsets $pin [expr {([dict get $latencies $pin slow] - $mean) * 1e12}]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0
  dict for {pin offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}
