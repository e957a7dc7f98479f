# run by make clock-arrivals: the clock arrival of each register on a port path of clk at SS, func mode, against
# the mean arrival of all registers of clk, with the cell that drives its clock pin; a diagnostic report for the
# port skew item of sign-off's clocks check, not a check of its own; exits with 2 when it cannot be made

source [file join [file dirname [info script]] ss_libraries.tcl]
source [file join [file dirname [info script]] .. flow eco_clock.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc make_report {} {
  set database [setting SLRX_TARGETS_DB]
  set spef [setting SLRX_TARGETS_SPEF]
  set platform [setting SLRX_PLATFORM_DIR]
  set limit_ps 50.0

  read_ss_libraries $platform
  foreach file [list $database $spef] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  read_db $database
  read_spef $spef
  set ::env(SLRX_MODE) func
  set ::clock_tree_built 1
  read_sdc constraints/slrx.sdc

  # registers that an input port reaches, and registers that reach an output port, as the eco stage traces
  # them (flow/eco_clock.tcl); the func mode holds scan enable low
  set instances {}
  foreach pin [traced_port_register_clock_pins] {
    dict set instances [get_full_name [$pin instance]] 1
  }

  # the constraints' own helper gives each register's arrival, midway between early and late, and the mean
  lassign [::clock_arrival::measure clk] name latencies means
  if {![dict size $means]} {
    error "no propagated arrival on clk"
  }
  set corner [lindex [dict keys $means] 0]
  set mean [dict get $means $corner]
  set rows {}
  dict for {instance unused} $instances {
    set pin [get_pins -quiet "$instance/CLK"]
    if {$pin eq "" || ![dict exists $latencies $pin $corner]} {
      continue
    }
    set arrival [dict get $latencies $pin $corner]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver "none"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      }
    }
    lappend rows [list [expr {($arrival - $mean) * 1e12}] [expr {$arrival * 1e12}] [string map {\\ {}} $instance] $driver]
  }
  if {[llength $rows] == 0} {
    error "no register on a port path of clk"
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  set grouped 0
  set worst 0
  foreach row $rows {
    set worst [expr {max($worst, abs([lindex $row 0]))}]
    if {abs([lindex $row 0]) > $limit_ps} {
      incr over
      if {[regexp {_clock_buffer_\d+ } [lindex $row 3]]} {
        incr grouped
      }
    }
  }

  set report [open [setting SLRX_TARGETS_REPORT] w]
  puts $report "written by scripts/report_clock_arrivals.tcl (make clock-arrivals)"
  puts $report "clock arrivals of the port registers of clk, func mode, SS, extracted parasitics from $spef"
  puts $report "database $database"
  puts $report [format "mean arrival of all %d registers of clk %.1f ps; %d port registers, %d over %.0f ps from the mean, %d of them driven by a group buffer" \
    [dict size $latencies] [expr {$mean * 1e12}] [llength $rows] $over $limit_ps $grouped]
  puts $report [format "%9s %9s  %-60s %s" offset arrival register "clock driver"]
  foreach row $rows {
    lassign $row offset arrival instance driver
    puts $report [format "%9.1f %9.1f  %-60s %s" $offset $arrival $instance $driver]
  }
  close $report
  puts [format "clock arrivals: %d port registers, worst offset %.1f ps, %d over %.0f ps (%d under group buffers), report in %s" \
    [llength $rows] $worst $over $limit_ps $grouped [setting SLRX_TARGETS_REPORT]]
}

if {[catch make_report message]} {
  puts "clock arrivals: cannot be made: $message"
  exit 2
}
