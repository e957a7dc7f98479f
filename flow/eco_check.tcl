# the detailed router's own design rule check around the nets that the fix stage routed, in a session of its own
# the route of the changed nets holds every other wire as special wiring (flow/eco_hold.tcl), and the router checks
# no end-of-line rule at the line end of a held wire, so a changed net can end too near one (on the sixth pass,
# 3 Lef58EolKeepOut and 1 Lef58SpacingEndOfLine markers on M5 between eco_fix_slew_3_net and the held _010319_,
# which sign-off reported and the route did not); here every wire is a routed net, and drt::check_drc is run over
# each routed net's wires, widened by SLRX_ECO_CHECK_MARGIN um; each marker that names a routed net gives the
# nets that it names (supply nets aside) to SLRX_ECO_RELEASE, whose wires the next route session
# (flow/eco_route.tcl) removes and routes again, with both sides of the marker as routed nets
# the router keeps its own copy of the design within a session (DRT-0218 on the third attempt), so the check and
# the route that follows it run in sessions of their own
# SLRX_ECO_CHECK_LAST=1: no route follows, so markers left are reported (FLW-0947) and left to sign-off's
# routing and DRC checks
read_db $::env(SLRX_ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

set routed [dict create]
set channel [open $::env(SLRX_ECO_ROUTED_NETS)]
foreach name [split [string trim [read $channel]]] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $channel
if {[dict size $routed] == 0} {
  utl::error FLW 946 "no routed net is listed in $::env(SLRX_ECO_ROUTED_NETS)"
}

set margin [expr {round($::env(SLRX_ECO_CHECK_MARGIN) * $dbu)}]
set die [$block getDieArea]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set markers [dict create]
set checked 0
set index 0
foreach name [lsort [dict keys $routed]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 948 "routed net $name has no wire to check"
  }
  set x1 [$die xMax]
  set y1 [$die yMax]
  set x2 [$die xMin]
  set y2 [$die yMin]
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x1 [expr {min($x1, [$shape xMin])}]
      set y1 [expr {min($y1, [$shape yMin])}]
      set x2 [expr {max($x2, [$shape xMax])}]
      set y2 [expr {max($y2, [$shape yMax])}]
    }
  }
  set box [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
  set report $::env(REPORTS_DIR)/$::env(SLRX_ECO_CHECK_STEM)_[incr index].rpt
  file delete $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} {
    utl::error FLW 949 "the check around $name wrote no report ($report)"
  }
  incr checked
  # the report lists each marker as its type, its sources and its box; a line of another form stops the check
  set channel [open $report]
  set type ""
  set srcs ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs ""
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> srcs]} {
    } elseif {[regexp {^\s+bbox = (.*)$} $line -> where]} {
      dict set markers [list $type $srcs $where] 1
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 950 "unparsed line in $report: $line"
    }
  }
  close $channel
}

set release [dict create]
set ours 0
set others 0
foreach marker [lsort [dict keys $markers]] {
  lassign $marker type srcs where
  set names {}
  foreach src $srcs {
    if {[regexp {^net:(.+)$} $src -> name]} {
      lappend names $name
    }
  }
  set mine 0
  foreach name $names {
    if {[dict exists $routed $name]} {
      set mine 1
    }
  }
  if {$mine} {
    incr ours
    puts "eco check: $type, $srcs, $where"
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set release $name 1
      }
    }
  } else {
    incr others
    puts "eco check: not of a routed net: $type, $srcs, $where"
  }
}
puts "eco check: $checked nets checked, $ours markers of routed nets, $others markers of other nets only, [dict size $release] nets to route again"

set channel [open $::env(SLRX_ECO_RELEASE) w]
puts $channel [join [lsort [dict keys $release]] "\n"]
close $channel
if {$ours > 0 && [info exists ::env(SLRX_ECO_CHECK_LAST)] && $::env(SLRX_ECO_CHECK_LAST) == 1} {
  utl::warn FLW 947 "$ours routing markers of routed nets remain after the last route, listed above"
}
