# run by make targets-check, exits with 1 on any miss and with 2 when the check cannot run

# limits
set slvt_limit 25.0
set utilization_target 52.0
set utilization_tolerance 1.0
set aspect_target 4.0
set aspect_tolerance 0.02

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

proc run_checks {} {
  global slvt_limit utilization_target utilization_tolerance aspect_target aspect_tolerance

  set database $::env(SLRX_TARGETS_DB)
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set um2 [expr {double([ord::microns_to_dbu 1]) ** 2}]

  # cells by threshold, physical-only cells apart
  set count [dict create L 0 SL 0 R 0 tap 0 fill 0 macro 0]
  set area [dict create cells 0.0 tap 0.0 fill 0.0 macro 0.0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} {
      set kind fill
    } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
      dict incr count $flavour
      dict set area cells [expr {[dict get $area cells] + $size}]
      continue
    } else {
      dict set unknown $name 1
      continue
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $size}]
  }
  if {[dict size $unknown] > 0} {
    error "masters of no known threshold: [lrange [dict keys $unknown] 0 9]"
  }
  set cells [expr {[dict get $count L] + [dict get $count SL] + [dict get $count R]}]
  if {$cells == 0} {
    error "no standard cells in $database"
  }

  say "threshold flavours, utilization and outline of $database"
  say ""
  say [format "%-8s  %8s  %7s" flavour cells share]
  foreach {flavour label} {L LVT SL SLVT R RVT} {
    say [format "%-8s  %8d  %6.2f%%" $label [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / $cells}]]
  }
  say [format "%-8s  %8d" total $cells]
  say "not counted: [dict get $count tap] taps, [dict get $count fill] fill and decap cells, [dict get $count macro] macros"
  say ""

  # utilization: standard cells, taps and macros over the core
  set core_box [$block getCoreArea]
  set die_box [$block getDieArea]
  set core_area [expr {[$core_box dx] * double([$core_box dy]) / $um2}]
  set die_area [expr {[$die_box dx] * double([$die_box dy]) / $um2}]
  set used [expr {[dict get $area cells] + [dict get $area tap] + [dict get $area macro]}]
  set utilization [expr {100.0 * $used / $core_area}]
  say [format "%-16s  %10s" area um2]
  foreach {label value} [list "standard cells" [dict get $area cells] taps [dict get $area tap] \
      macros [dict get $area macro] core $core_area die $die_area] {
    say [format "%-16s  %10.1f" $label $value]
  }
  say [format "%-16s  %9.2f%%" utilization $utilization]
  say ""

  # outline
  set width [ord::dbu_to_microns [$die_box dx]]
  set height [ord::dbu_to_microns [$die_box dy]]
  set aspect [expr {$height / $width}]
  set axis [expr {$height > $width ? "north-south" : "east-west"}]
  say [format "outline: die %.3f x %.3f um (width x height), height %.3f times the width, long axis %s" \
    $width $height $aspect $axis]
  say ""

  set slvt_share [expr {100.0 * [dict get $count SL] / $cells}]
  judge slvt [expr {$slvt_share <= $slvt_limit}] \
    [format "%.2f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]
  judge utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%%, target %.0f%% within %.0f point" $utilization $utilization_target $utilization_tolerance]
  judge outline [expr {$axis eq "north-south" && abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
    [format "%.3f:1, long axis %s, target %.0f:1 within %.0f%% with the long axis north-south" \
      $aspect $axis $aspect_target [expr {100 * $aspect_tolerance}]]
}

if {![info exists ::env(SLRX_TARGETS_DB)] || ![info exists ::env(SLRX_TARGETS_REPORT)]} {
  puts "FAIL setup: SLRX_TARGETS_DB and SLRX_TARGETS_REPORT must both be set"
  exit 2
}
if {[catch run_checks message]} {
  puts [join $lines \n]
  puts "FAIL setup: the check stopped: $message"
  exit 2
}
if {$failures > 0} {
  say "targets check: FAIL, $failures of 3 targets missed"
} else {
  say "targets check: pass"
}
puts [join $lines \n]
if {[catch {
  file mkdir [file dirname $::env(SLRX_TARGETS_REPORT)]
  set handle [open $::env(SLRX_TARGETS_REPORT) w]
  puts $handle [join $lines \n]
  close $handle
} message]} {
  puts "FAIL setup: $message"
  exit 2
}
if {$failures > 0} {
  exit 1
}
