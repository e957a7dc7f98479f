# run by make views-check, exits with 1 on any miss and with 2 when the check cannot run

# edges and layers of the pin plan
set edges {
  west {smp_*}
  east {dec_* llr_* clk rst_n}
  north {csr_* cfg_clk cfg_rst_n rec_* scan_*}
}
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7}}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set corners {FF TT SS}
# clock-to-output is compared at the load that the constraints put on every output (fF)
set output_load 10.0

set lines {}
set failures 0

proc say {line} {
  global lines
  lappend lines $line
}

proc judge {item ok message} {
  global failures
  if {$ok} {
    say "pass $item: $message"
  } else {
    incr failures
    say "FAIL $item: $message"
  }
}

proc edge_of {name} {
  global edges
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

# area of the union of boxes {x0 y0 x1 y1}, by vertical slabs
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

proc lef_signal_pins {master} {
  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    dict set pins [$term getName] [string tolower [$term getIoType]]
  }
  return $pins
}

proc check_lef {master die_width die_height} {
  global edge_layers obstruction_layers
  set dbu [expr {double([[ord::get_db] getDbuPerMicron])}]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]

  judge outline [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    "[format %.3f $width] x [format %.3f $height] um, plan $die_width x $die_height um, class [$master getType]"

  # every signal pin on its edge and layers
  set misplaced {}
  set count 0
  set edge_count [dict create west 0 east 0 north 0]
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr count
    set name [$term getName]
    set edge [edge_of $name]
    if {$edge eq ""} {
      lappend misplaced "$name has no edge in the plan"
      continue
    }
    dict incr edge_count $edge
    set shapes 0
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        set x0 [expr {[$box xMin] / $dbu}]
        set y0 [expr {[$box yMin] / $dbu}]
        set x1 [expr {[$box xMax] / $dbu}]
        set y1 [expr {[$box yMax] / $dbu}]
        switch $edge {
          west {set touches [expr {$x0 < 0.001}]}
          east {set touches [expr {$x1 > $width - 0.001}]}
          north {set touches [expr {$y1 > $height - 0.001}]}
        }
        if {$layer ni [dict get $edge_layers $edge] || !$touches} {
          lappend misplaced "$name on $layer at ($x0, $y0) to ($x1, $y1), not on the $edge edge on [dict get $edge_layers $edge]"
        }
      }
    }
    if {$shapes == 0} {
      lappend misplaced "$name has no shape"
    }
  }
  judge pins [expr {[llength $misplaced] == 0 && $count > 0}] \
    "$count signal pins, [dict get $edge_count west] west, [dict get $edge_count east] east, [dict get $edge_count north] north[expr {[llength $misplaced] ? ", [llength $misplaced] misplaced, first [lindex $misplaced 0]" : ""}]"

  # supply pins on m9 alone
  foreach {net use} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $net]
    if {$term eq "NULL"} {
      judge supply 0 "no pin $net"
      continue
    }
    set layers {}
    set straps 0
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
        incr straps
      }
    }
    judge supply [expr {[$term getSigType] eq $use && [dict keys $layers] eq {M9}}] \
      "$net is [$term getSigType] with $straps shapes on [join [dict keys $layers] {, }]"
  }

  # obstructions over every signal layer
  set layer_boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    dict lappend layer_boxes [$layer getName] [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set covered {}
  set thin {}
  foreach layer $obstruction_layers {
    set share 0.0
    if {[dict exists $layer_boxes $layer]} {
      set share [expr {100.0 * [union_area [dict get $layer_boxes $layer]] / ($width * $height)}]
    }
    lappend covered "$layer [format %.1f $share]%"
    if {$share < 99.0} {
      lappend thin $layer
    }
  }
  set others {}
  foreach layer [dict keys $layer_boxes] {
    if {$layer ni $obstruction_layers} {
      lappend others $layer
    }
  }
  judge obstructions [expr {[llength $thin] == 0}] \
    "[join $covered {, }] of the outline[expr {[llength $others] ? ", also on [join $others {, }]" : ""}]"
}

# liberty written by write_timing_model: pins with their direction, and the clock-to-output tables of each output
proc read_model {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  set model [dict create library "" cell "" pins {} supplies {} outputs {}]
  set pin ""
  set supply ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      dict set model library $name
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      dict set model cell $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin ""
      set supply $name
    } elseif {$supply ne "" && [regexp {^\s*pg_type\s*:\s*(\w+)} $line -> type]} {
      dict set model supplies $supply $type
      set supply ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set model pins $pin $direction
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
      set index {}
    } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> numbers]} {
      if {$type eq "rising_edge"} {
        dict lappend model outputs $pin [list $related $index [split [string map {" " ""} $numbers] ,]]
      }
      set table ""
    }
  }
  return $model
}

# delay at a load, linear between the table's points and held at its ends
proc delay_at {index values load} {
  if {[llength $index] <= 1} {
    return [lindex $values 0]
  }
  if {$load <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$load <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set v0 [lindex $values [expr {$i - 1}]]
      set v1 [lindex $values $i]
      if {$load > $x1} {
        return $v1
      }
      return [expr {$v0 + ($v1 - $v0) * ($load - $x0) / ($x1 - $x0)}]
    }
  }
}

# worst clock-to-output of each output at the load, over rise and fall and over the clocks
proc clock_to_output {model load} {
  set delays {}
  dict for {pin tables} [dict get $model outputs] {
    foreach table $tables {
      lassign $table related index values
      set delay [delay_at $index $values $load]
      if {![dict exists $delays $pin] || $delay > [dict get $delays $pin]} {
        dict set delays $pin $delay
      }
    }
  }
  return $delays
}

proc check_liberty {directory lef_pins} {
  global corners output_load
  set supplies {VDD primary_power VSS primary_ground}
  set delays {}
  foreach corner $corners {
    set file $directory/slrx_$corner.lib
    if {![file exists $file]} {
      error "no liberty $file"
    }
    set model [read_model $file]

    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $lef_pins {
      if {![dict exists $model pins $name]} {
        lappend missing $name
      } elseif {[dict get $model pins $name] ne $direction} {
        lappend turned $name
      }
    }
    dict for {name direction} [dict get $model pins] {
      if {![dict exists $lef_pins $name]} {
        lappend extra $name
      }
    }
    set problems {}
    foreach {words list} [list missing $missing "not in the lef" $extra "of another direction" $turned] {
      if {[llength $list]} {
        lappend problems "[llength $list] $words (first [lindex $list 0])"
      }
    }
    if {[lsort -stride 2 -index 0 [dict get $model supplies]] ne [lsort -stride 2 -index 0 $supplies]} {
      lappend problems "supply pins [dict get $model supplies], not $supplies"
    }
    if {[dict get $model library] ne "slrx_$corner" || [dict get $model cell] ne "slrx"} {
      lappend problems "not library slrx_$corner with cell slrx"
    }
    judge ports [expr {[llength $problems] == 0}] \
      "$corner, library [dict get $model library], cell [dict get $model cell], [dict size [dict get $model pins]] pins and [dict size [dict get $model supplies]] supply pins[expr {[llength $problems] ? ", [join $problems {, }]" : ", as in the lef"}]"
    dict set delays $corner [clock_to_output $model $output_load]
  }

  # every clocked output is faster at FF than at TT, and at TT than at SS
  set outputs [lsort [dict keys [dict get $delays SS]]]
  set disorder {}
  set worst {}
  foreach output $outputs {
    set values {}
    foreach corner $corners {
      if {![dict exists $delays $corner $output]} {
        lappend disorder "$output has no clocked arc at $corner"
        set values {}
        break
      }
      lappend values [dict get $delays $corner $output]
    }
    if {[llength $values] == 0} {
      continue
    }
    lassign $values fast typical slow
    if {!($fast < $typical && $typical < $slow)} {
      lappend disorder "$output [format {%.1f, %.1f, %.1f} $fast $typical $slow] ps"
    }
    if {$worst eq "" || $slow > [lindex $worst 3]} {
      set worst [list $output $fast $typical $slow]
    }
  }
  foreach corner {FF TT} {
    foreach output [dict keys [dict get $delays $corner]] {
      if {$output ni $outputs} {
        lappend disorder "$output has a clocked arc at $corner only"
      }
    }
  }
  if {[llength $outputs] == 0} {
    judge order 0 "no clocked output in the SS model"
  } else {
    lassign $worst output fast typical slow
    judge order [expr {[llength $disorder] == 0}] \
      "clock-to-output at $output_load fF on [llength $outputs] outputs, FF < TT < SS on [expr {[llength $outputs] - [llength $disorder]}]; slowest $output [format {%.1f, %.1f, %.1f} $fast $typical $slow] ps[expr {[llength $disorder] ? "; out of order: [lindex $disorder 0]" : ""}]"
  }
}

proc run_checks {} {
  set directory $::env(SLRX_VIEWS_DIR)
  set platform $::env(SLRX_PLATFORM_DIR)

  # outline of the plan, from the flow settings
  set settings [open flow/config.mk]
  set config [read $settings]
  close $settings
  if {![regexp -line {^export DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $config -> x0 y0 x1 y1]} {
    error "no DIE_AREA in flow/config.mk"
  }

  set lef $directory/slrx.lef
  if {![file exists $lef]} {
    error "no abstract $lef"
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  set master [[ord::get_db] findMaster slrx]
  if {$master eq "NULL"} {
    error "$lef holds no macro slrx"
  }
  check_lef $master [expr {$x1 - $x0}] [expr {$y1 - $y0}]
  check_liberty $directory [lef_signal_pins $master]
}

if {[catch run_checks message]} {
  foreach line $lines {
    puts $line
  }
  puts "views check: cannot run, $message"
  exit 2
}
foreach line $lines {
  puts $line
}
if {$failures} {
  puts "views check: FAIL, $failures items"
  exit 1
}
puts "views check: pass"
exit 0
