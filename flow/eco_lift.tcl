# port registers late on the clock, for the eco stage, in a session of its own between two extractions
# sign-off holds the registers on port paths within 50 ps of the mean clock arrival; in the fourth pass six of
# the seven port registers over it (worst 65.3 ps at SS) hang on group buffers that the tree stage added one
# level below their leaf net (flow/clock_groups.tcl); each group buffer that drives a port register later than
# SLRX_ECO_PORT_SKEW_LIFT picoseconds after the mean at the slow corner is lifted onto the input net of the
# buffer that drove its net, and a late port register on a leaf net of the tree gets a buffer of its own
# beside it, driven from the leaf buffer's input net; an edit stays only where placement estimates show its
# registers nearer the mean, and all stay only where the worst of all port registers does not rise
# the session repairs nothing: lifts made in the repair session stopped its repairs in a trial on a test block
# (EST-0104); the nets that the kept edits change lose their wires here, the next extraction leaves them out,
# and the repair session estimates them from placement
source [file join [file dirname [info script]] eco_session.tcl]

set limit [eco_setting SLRX_ECO_PORT_SKEW_LIFT 35]
set port_clock [eco_setting SLRX_ECO_PORT_CLOCK clk]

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

set edits {}
foreach item [lift_clock_groups [lsort -dictionary [dict keys $groups]]] {
  lassign $item buffer net
  set pins [port_pins_below [[$buffer findITerm Y] getNet]]
  lappend edits [list group $buffer $net [[$buffer findITerm A] getNet] $pins]
}
set master [[ord::get_db] findMaster [eco_setting SLRX_ECO_CLOCK_BUFFER BUFx12_ASAP7_75t_L]]
set index 0
foreach single [lsort -index 0 $singles] {
  lassign $single name iterm driver
  set leaf [$iterm getNet]
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper eq "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block $master "eco_port_buffer_$index"]
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "eco_port_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend edits [list single $buffer $leaf $upper [port_pins_below $net] $iterm $net]
  incr index
}
set after [estimated_offsets]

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
set kept {}
foreach edit $edits {
  lassign $edit kind buffer old upper pins
  set from [worst_of $before $pins]
  set to [worst_of $after $pins]
  set label [format "%s from %s to %s, worst of %d port registers %.1f -> %.1f ps (placement estimates)" \
    [$buffer getName] [$old getName] [$upper getName] [llength $pins] $from $to]
  if {$to >= $from} {
    puts "eco lift: undone: $label"
    undo_edit $edit
  } else {
    puts "eco lift: kept: $label"
    lappend kept $edit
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
