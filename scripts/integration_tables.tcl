# pin, scan chain and supply tables of the integration notes, from a placed or routed database and the chain listing
source flow/views_load.tcl

read_corner_libraries TT
read_views_database
set ::env(SLRX_MODE) func
read_sdc constraints/slrx.sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set output [open [views_setting SLRX_TABLES_OUT] w]

proc row {channel cells} {
  set first 1
  foreach cell $cells {
    puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
}

# pins by edge, one row a port with the span of its bits along the edge
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} port
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position $y
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
      } else {
        error "$name is not on an edge"
      }
      dict lappend ports $port [list $edge [[$box getTechLayer] getName] $position [$bterm getIoType]]
    }
  }
}

set rows {}
dict for {port shapes} $ports {
  set edge_names [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {[llength $edge_names] != 1} {
    error "$port lies on the edges $edge_names"
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 1}]]
  set positions [lsort -real [lmap shape $shapes {lindex $shape 2}]]
  set low [lindex $positions 0]
  set high [lindex $positions end]
  set span [format %.2f $low]
  if {[llength $positions] > 1} {
    set span "[format %.2f $low] to [format %.2f $high]"
  }
  set direction [string tolower [lindex $shapes 0 3]]
  set width [llength $shapes]
  set label [expr {$width > 1 ? "$port\[[expr {$width - 1}]:0\]" : $port}]
  lappend rows [list [lsearch {west east north south} $edge_names] $low $edge_names $label $direction $width [join $layers {, }] $span]
}

puts $output ".. list-table::"
puts $output "   :header-rows: 1"
puts $output ""
row $output {edge port direction bits layers {position (um)}}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  row $output [lrange $entry 2 end]
}
puts $output ""

# chains from the listing, with the clock of their flip-flops and the lockup latches on them
set domain_of {}
foreach clock {clk cfg_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict set domain_of [string map {\\ {}} [get_full_name $register]] $clock
  }
}
set lockups {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_(\d+)_} [$inst getName] -> chain]} {
    dict incr lockups $chain
  }
}

set listing [open [views_setting SLRX_TABLES_CHAINS]]
puts $output ".. list-table::"
puts $output "   :header-rows: 1"
puts $output ""
row $output {chain input output clock {flip-flops} {lockup latches}}
while {[gets $listing line] >= 0} {
  set flops [lassign $line chain length]
  set clocks {}
  foreach flop $flops {
    set flop [string map {\\ {}} $flop]
    lappend clocks [expr {[dict exists $domain_of $flop] ? [dict get $domain_of $flop] : "none"}]
  }
  set clocks [lsort -unique $clocks]
  set latches [expr {[dict exists $lockups $chain] ? [dict get $lockups $chain] : 0}]
  row $output [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [join $clocks {, }] $length $latches]
}
close $listing
puts $output ""

# supply straps, with the west edge of each
puts $output ".. list-table::"
puts $output "   :header-rows: 1"
puts $output ""
row $output {net layer straps {width (um)} {west edges (um)}}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "no supply pin $net"
  }
  set layers {}
  set widths {}
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend widths [format %.2f [expr {([$box xMax] - [$box xMin]) / $dbu}]]
      lappend edges [expr {[$box xMin] / $dbu}]
    }
  }
  set edges [lsort -real -unique $edges]
  row $output [list $net [join [lsort -unique $layers] {, }] [llength $edges] [join [lsort -unique $widths] {, }] \
    [join [lmap edge $edges {format %.2f $edge}] {, }]]
}
close $output
