# port registers late on the clock, for the eco stage, in a session of its own between two extractions
# sign-off holds the registers on port paths within 50 ps of the mean clock arrival; in the fourth pass six of
# the seven port registers over it (worst 65.3 ps at SS) hang on group buffers that the tree stage added below
# their leaf net (flow/clock_groups.tcl), at the end of a 133 um wire from the leaf, because the placer put
# those registers about 100 um north of the rest of their gated tree; each group buffer that drives a port
# register later than SLRX_ECO_PORT_SKEW_LIFT picoseconds after the mean at the slow corner is moved onto the
# net above it in its tree that brings its registers nearest the mean, and a late port register on a leaf net
# of the tree gets a buffer of its own beside it, driven from such a net; an edit stays only where placement
# estimates show its registers nearer the mean, and all stay only where the worst of all port registers does
# not rise
# the session repairs nothing: lifts made in the repair session stopped its repairs in a trial on a test block
# (EST-0104); the nets that the kept edits change lose their wires here, the next extraction leaves them out,
# and the repair session estimates them from placement
source [file join [file dirname [info script]] eco_session.tcl]

set limit [eco_setting SLRX_ECO_PORT_SKEW_LIFT 35]
set port_clock [eco_setting SLRX_ECO_PORT_CLOCK clk]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLRX_ECO_SPEF)
}
read_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLRX_ECO_SPEF)
}

# group buffers of late port registers, on the extracted wires; a late port register on a leaf net of the tree
# itself gets a buffer of its own beside it, driven from the leaf buffer's input net, so that it keeps the number
# of levels but no longer waits for the leaf net's load and wire
set port_pins [port_register_clock_pins $port_clock]
set offsets [port_register_offsets $port_clock $port_pins]
set late 0
set groups {}
set singles {}
dict for {pin offset} $offsets {
  if {$offset > $limit} {
    incr late
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      continue
    }
    if {[regexp {_clock_buffer_\d+$} [[$driver getInst] getName]]} {
      dict set groups [[$driver getInst] getName] 1
    } elseif {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend singles [list [[$iterm getInst] getName] $iterm $driver]
    }
  }
}
puts [format "eco lift: %d port registers on %s, worst offset %.1f ps from the mean at the slow corner, %d over %.0f ps, %d under %d group buffers" \
  [dict size $offsets] $port_clock [worst_offset $offsets] $late $limit [expr {$late - [llength $singles]}] [dict size $groups]]

# each edit is judged on placement estimates, before and after, and undone where the worst offset of the
# port registers that it moves does not fall; on a test block, buffers of their own put registers that sat
# within 1 ps of the mean 6 ps off it, so an edit is not taken on trust
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires on M5 and M6, where the tree is routed, as the tree stage estimates them (flow/pre_cts.tcl); the
# platform's clock value has three times their resistance and put the worst port register 132.6 ps after the
# mean in the fourth pass, against 65.3 ps on the extracted wires
set_wire_rc -clock -layers {M5 M6}
proc estimated_offsets {} {
  estimate_parasitics -placement
  return [port_register_offsets $::port_clock $::port_pins]
}
proc worst_of {offsets pins} {
  set worst 0
  foreach pin $pins {
    if {[dict exists $offsets $pin]} {
      set worst [expr {max($worst, abs([dict get $offsets $pin]))}]
    }
  }
  return $worst
}
# the port registers that a clock net drives, directly or through one group buffer
proc port_pins_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    # the database escapes the brackets of a name, the timer does not
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $::pin_by_name $name]} {
      lappend found [dict get $::pin_by_name $name]
    }
  }
  return $found
}
set pin_by_name {}
foreach pin [dict keys $offsets] {
  dict set pin_by_name [string map {\\ {}} [get_full_name $pin]] $pin
}
set before [estimated_offsets]

# each late group buffer, and each late port register on a leaf net, is tried on every net above it in its tree,
# through buffers only, up to the net of its clock gate or the clock's root, and goes to the net that brings the
# worst of its port registers nearest the mean on placement estimates, only where that beats where it stands by
# more than SLRX_ECO_TAP_GAIN picoseconds; a lift of one level alone did not suffice in the fourth pass: the
# six worst registers sit about 100 um north of their tree's leaf, at the end of a 133 um wire, and one
# level up their group buffers hung on a longer wire still
set gain [eco_setting SLRX_ECO_TAP_GAIN 1.0]
proc nets_above {net} {
  set found {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend found $net
  }
  return $found
}
proc worst_estimated {pins} {
  return [worst_of [estimated_offsets] $pins]
}
# the port registers that a candidate would push further from the mean, other than the ones that it moves:
# none may end over SLRX_ECO_PORT_SKEW_KEEP picoseconds from the mean (5 ps inside sign-off's 50 ps) unless it
# stood further already, nor move further then (a trial put group buffers on the output net of the ingest's
# clock gate, whose weak driver then slowed the whole gated tree, and the worst of all port registers rose
# from 64.0 to 139.8 ps); returns their number and the worst of them
set keep [eco_setting SLRX_ECO_PORT_SKEW_KEEP 45]
proc pushed_registers {before after own} {
  set pushed 0
  set worst ""
  set worst_value 0
  dict for {pin offset} $after {
    if {[dict exists $own $pin] || ![dict exists $before $pin]} {
      continue
    }
    set old [expr {abs([dict get $before $pin])}]
    if {abs($offset) > max($old + 0.5, $::keep)} {
      incr pushed
      if {abs($offset) > $worst_value} {
        set worst_value [expr {abs($offset)}]
        set worst [format "%s %.1f -> %.1f ps" [get_full_name $pin] [dict get $before $pin] $offset]
      }
    }
  }
  return [list $pushed $worst]
}
# moves the inputs of buffers together to the best of candidates, judged on the worst of pins, with the port
# registers in spared left out of the push check (they hang on late group buffers that get their own turn);
# returns {net from to}, the net they stand on at the end
proc best_tap {buffers current candidates pins spared} {
  set own $spared
  foreach pin $pins {
    dict set own $pin 1
  }
  set before [estimated_offsets]
  set from [worst_of $before $pins]
  set best $current
  set best_value $from
  set names [join [lmap buffer $buffers {$buffer getName}] ", "]
  foreach net $candidates {
    foreach buffer $buffers {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $net
    }
    set after [estimated_offsets]
    set value [worst_of $after $pins]
    lassign [pushed_registers $before $after $own] pushed worst
    puts [format "eco lift: try %s on %s, worst of %d port registers %.1f ps, %d other port registers pushed %s" \
      $names [$net getName] [llength $pins] $value $pushed $worst]
    if {$pushed == 0 && $value < $best_value - $::gain} {
      set best $net
      set best_value $value
    }
  }
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
  }
  return [list $best $from $best_value]
}

# the late group buffers on one net move together, the latest first: moved one by one, each slowed the net
# that the next would leave, in a trial
set master [[ord::get_db] findMaster [eco_setting SLRX_ECO_CLOCK_BUFFER BUFx12_ASAP7_75t_L]]
set units {}
foreach name [dict keys $groups] {
  set buffer [$block findInst $name]
  set old [[$buffer findITerm A] getNet]
  if {$old ne "NULL"} {
    dict lappend units [$old getName] $buffer
  }
}
set order {}
set unit_pins {}
dict for {old buffers} $units {
  set pins {}
  foreach buffer $buffers {
    lappend pins {*}[port_pins_below [[$buffer findITerm Y] getNet]]
  }
  dict set unit_pins $old $pins
  lappend order [list $old [worst_of $offsets $pins]]
}
set index 0
set kept {}
set done {}
foreach item [lsort -real -decreasing -index 1 $order] {
  set old_name [lindex $item 0]
  set old [$block findNet $old_name]
  set buffers [dict get $units $old_name]
  set pins [dict get $unit_pins $old_name]
  set spared {}
  dict for {other other_pins} $unit_pins {
    if {$other ne $old_name && ![dict exists $done $other]} {
      foreach pin $other_pins {
        dict set spared $pin 1
      }
    }
  }
  dict set done $old_name 1
  lassign [best_tap $buffers $old [nets_above $old] $pins $spared] upper from to
  set label [format "%s from %s to %s, worst of %d port registers %.1f -> %.1f ps (placement estimates)" \
    [join [lmap buffer $buffers {$buffer getName}] ", "] $old_name [$upper getName] [llength $pins] $from $to]
  if {$upper eq $old} {
    puts "eco lift: left: $label"
  } else {
    puts "eco lift: moved: $label"
    foreach buffer $buffers {
      lappend kept [list group $buffer $old $upper [port_pins_below [[$buffer findITerm Y] getNet]]]
    }
  }
}
foreach single [lsort -index 0 $singles] {
  lassign $single name iterm driver
  set leaf [$iterm getNet]
  set candidates [nets_above $leaf]
  if {[llength $candidates] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $master "eco_port_buffer_$index"]
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "eco_port_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  # the register stays on its leaf while the buffer hangs, without loads, on the first candidate
  [$buffer findITerm A] connect [lindex $candidates 0]
  set from [worst_estimated [port_pins_below $leaf]]
  $iterm disconnect
  $iterm connect $net
  set pins [port_pins_below $net]
  lassign [best_tap [list $buffer] [lindex $candidates 0] [lrange $candidates 1 end] $pins {}] upper first to
  set label [format "%s from %s to %s, worst of %d port registers %.1f -> %.1f ps (placement estimates)" \
    [$buffer getName] [$leaf getName] [$upper getName] [llength $pins] $from $to]
  if {$to < $from - $gain} {
    puts "eco lift: kept: $label"
    lappend kept [list single $buffer $leaf $upper $pins $iterm $net]
    incr index
  } else {
    puts "eco lift: undone: $label"
    $iterm disconnect
    $iterm connect $leaf
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc undo_edit {edit} {
  lassign $edit kind buffer old upper pins iterm net
  if {$kind eq "group"} {
    restore_clock_group $buffer $old
  } else {
    $iterm disconnect
    $iterm connect $old
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
# the edits also move the mean, so the kept ones stay only if the worst offset of all port registers does not
# rise (by more than the 0.05 ps of rounding)
if {[llength $kept] > 0} {
  set global_before [worst_of $before [dict keys $offsets]]
  set global_after [worst_of [estimated_offsets] [dict keys $offsets]]
  puts [format "eco lift: worst offset of all port registers %.1f -> %.1f ps (placement estimates)" $global_before $global_after]
  if {$global_after > $global_before + 0.05} {
    puts "eco lift: every edit undone"
    foreach edit $kept {
      undo_edit $edit
    }
    set kept {}
  }
}

set rerouted {}
set kept_groups {}
set kept_singles 0
foreach edit $kept {
  lassign $edit kind buffer old upper pins iterm net
  if {$kind eq "group"} {
    lappend kept_groups [list $buffer $old]
  } else {
    incr kept_singles
  }
  foreach changed [list $upper $old] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
      dict set rerouted [$changed getName] 1
    }
  }
}
global_connect
set removed [remove_unloaded_drivers $kept_groups]
puts "eco lift: [llength $kept_groups] group buffers lifted, $kept_singles port registers on buffers of their own, [dict size $rerouted] nets lose their wires, $removed buffers without loads removed"
write_db $::env(SLRX_ECO_RESULT)
