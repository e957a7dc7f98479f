# run by make regfile-report, exits with 1 when a read port misses and with 2 when the report cannot be made

source [file join [file dirname [info script]] ss_libraries.tcl]

# read port, consumer, operand registers, expected operand bits
set ports {
  0 {cmac 0 read_a} {^u_eq_core\.g_cmac\[0\]\.u_cmac\.a_(re|im)\[} 32
  1 {cmac 0 read_b} {^u_eq_core\.g_cmac\[0\]\.u_cmac\.b_(re|im)\[} 32
  2 {cmac 1 read_a} {^u_eq_core\.g_cmac\[1\]\.u_cmac\.a_(re|im)\[} 32
  3 {cmac 1 read_b} {^u_eq_core\.g_cmac\[1\]\.u_cmac\.b_(re|im)\[} 32
  4 {reciprocal} {^u_eq_core\.u_recip\.operand\[} 16
  5 {demapper read_x} {^u_eq_core\.u_demapper\.x_(re|im)\[} 32
  6 {demapper read_d} {^u_eq_core\.u_demapper\.scale\[} 16
}
set regfile_pattern {^u_eq_core\.u_regfile\.}
set storage_pattern {^u_eq_core\.u_regfile\.storage\[}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# worst path, the endpoints reached and the drivers along the worst path, from one set of registers to the operand pins
proc read_paths {from to} {
  set path_ends [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack \
    -group_path_count [expr {[llength $to] + 1}] -endpoint_path_count 1]
  set reached {}
  foreach path_end $path_ends {
    dict set reached [plain_name [get_property $path_end endpoint]] 1
  }
  if {[llength $path_ends] == 0} {
    return [list {} {} {} 0 {}]
  }
  set worst [lindex $path_ends 0]
  set drivers {}
  foreach pin [[$worst path] pins] {
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      lappend drivers [plain_name $pin]
    }
  }
  return [list [get_property $worst slack] [plain_name [get_property $worst startpoint]] \
    [plain_name [get_property $worst endpoint]] [dict size $reached] $drivers]
}

proc make_report {} {
  global ports regfile_pattern storage_pattern

  set database [setting SLRX_TARGETS_DB]
  set parasitics [setting SLRX_TARGETS_PARASITICS spef]
  set clock_tree [setting SLRX_TARGETS_CLOCK_TREE 1]
  set platform [setting SLRX_PLATFORM_DIR]
  if {$parasitics ni {spef placement}} {
    error "SLRX_TARGETS_PARASITICS is $parasitics, not spef or placement"
  }
  if {$clock_tree ni {0 1}} {
    error "SLRX_TARGETS_CLOCK_TREE is $clock_tree, not 0 or 1"
  }

  # ss libraries of the three thresholds and the sram views
  read_ss_libraries $platform

  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database

  # parasitics before the constraints, so that the port delays count from the extracted clock arrival
  if {$parasitics eq "spef"} {
    set spef [setting SLRX_TARGETS_SPEF]
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef $spef
    set parasitics_text "extracted parasitics from $spef"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics_text "ESTIMATED parasitics from placement, not for sign-off"
  }

  set ::env(SLRX_MODE) func
  set ::clock_tree_built $clock_tree
  read_sdc [setting SLRX_TARGETS_SDC constraints/slrx.sdc]

  # drivers without parasitics, listed by the timer under one heading each
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set counts {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> number]} {
      lappend counts $number
    } elseif {[string trim $line] ne ""} {
      dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
  }
  if {[llength $counts] != 2} {
    error "cannot read the parasitic annotation report: [string range $annotation 0 200]"
  }
  set annotation_text "[lindex $counts 0] unannotated and [lindex $counts 1] partly annotated drivers in the design"

  set clock_text [expr {$clock_tree ? "propagated clocks" : "IDEAL clocks, no clock tree"}]
  set extra_text ""
  if {[info exists ::env(SLRX_TARGETS_EXTRA)] && $::env(SLRX_TARGETS_EXTRA) ne ""} {
    source $::env(SLRX_TARGETS_EXTRA)
    set extra_text ", with $::env(SLRX_TARGETS_EXTRA)"
  }

  # register sets by name
  set regfile_cells {}
  set storage_cells {}
  set operand_cells {}
  foreach cell [all_registers -cells -edge_triggered] {
    set name [plain_name $cell]
    if {[regexp $regfile_pattern $name]} {
      lappend regfile_cells $cell
      if {[regexp $storage_pattern $name]} {
        lappend storage_cells $cell
      }
    }
    foreach {port consumer pattern bits} $ports {
      if {[regexp $pattern $name]} {
        dict lappend operand_cells $port $cell
      }
    }
  }
  if {[llength $storage_cells] != 24 * 32} {
    error "[llength $storage_cells] register file storage bits, 768 expected"
  }

  # the write ports' source registers are whatever launches into the storage
  set write_sources {}
  foreach cell [get_fanin -to [data_pins $storage_cells] -startpoints_only -only_cells -flat] {
    if {![regexp $regfile_pattern [plain_name $cell]]} {
      lappend write_sources $cell
    }
  }
  if {[llength $write_sources] == 0} {
    error "no write port source registers reach the register file storage"
  }

  # every register file register starts a read, because synthesis merges equal address registers across ports
  set rows {}
  set misses 0
  set worst_port ""
  foreach {port consumer pattern bits} $ports {
    set cells [expr {[dict exists $operand_cells $port] ? [dict get $operand_cells $port] : {}}]
    set endpoints [data_pins $cells]
    if {[llength $endpoints] != $bits} {
      error "port $port ($consumer): [llength $endpoints] operand register inputs, $bits expected"
    }
    lassign [read_paths $regfile_cells $endpoints] read_slack read_start read_end read_reached read_drivers
    lassign [read_paths $write_sources $endpoints] bypass_slack bypass_start bypass_end bypass_reached bypass_drivers
    if {$read_slack eq "" || $bypass_slack eq ""} {
      error "port $port ($consumer): no timed path from the register file or through the bypass"
    }

    # a net without parasitics makes a path look fast, so every driver in the cone and on the clock paths must have them
    set drivers [concat $read_drivers $bypass_drivers]
    foreach pin [get_fanin -to $endpoints -flat] {
      if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
        lappend drivers [plain_name $pin]
      }
    }
    foreach driver $drivers {
      if {[dict exists $unannotated $driver]} {
        error "port $port ($consumer): $driver drives a net without parasitics in the read cone"
      }
    }
    if {$read_slack <= $bypass_slack} {
      lassign [list $read_slack $read_start $read_end] slack start end
    } else {
      lassign [list $bypass_slack $bypass_start $bypass_end] slack start end
    }
    set verdict pass
    if {$slack <= 0} {
      set verdict FAIL
      incr misses
    }
    set reached [expr {min($read_reached, $bypass_reached)}]
    if {$reached != $bits} {
      set verdict FAIL
      incr misses
    }
    if {$worst_port eq "" || $slack < $worst_slack} {
      set worst_port $port
      set worst_slack $slack
    }
    lappend rows [format "%-4s  %-16s  %9s  %9.1f  %11.1f  %-7s  %s -> %s" $port $consumer \
      [expr {$reached == $bits ? $bits : "$reached/$bits"}] $read_slack $bypass_slack $verdict $start $end]
  }

  set lines {}
  lappend lines "register file read ports at SS (0.63 V, 100 C), func mode, 5% OCV, $clock_text, $parasitics_text$extra_text"
  lappend lines "database $database, $annotation_text"
  lappend lines ""
  lappend lines [format "%-4s  %-16s  %9s  %9s  %11s  %-7s  %s" port consumer endpoints "read (ps)" "bypass (ps)" verdict \
    "worst path"]
  lappend lines {*}$rows
  lappend lines ""
  lappend lines "[llength $regfile_cells] register file registers and [llength $write_sources] write port source registers as start points"
  if {$misses > 0} {
    lappend lines "regfile report: FAIL, worst slack [format %.1f $worst_slack] ps at port $worst_port"
  } else {
    lappend lines "regfile report: pass, worst slack [format %.1f $worst_slack] ps at port $worst_port"
  }
  return [list $misses [join $lines \n]]
}

if {[catch make_report result]} {
  puts "FAIL setup: $result"
  exit 2
}
lassign $result misses text
puts $text
if {[catch {
  set report [setting SLRX_TARGETS_REPORT]
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle $text
  close $handle
} message]} {
  puts "FAIL setup: $message"
  exit 2
}
if {$misses > 0} {
  exit 1
}
