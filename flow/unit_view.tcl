read_db $::env(SLRX_UNIT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# units by instance name, the longest prefix wins
set units {
  ingest     {u_ingest}                 0067a5 blue
  grid       {u_grid}                   a1caf1 sky
  estimator  {u_estimator}              008856 green
  est_store  {u_est_store}              8db600 lime
  eq_core    {u_eq_core}                f38400 orange
  regfile    {u_eq_core.u_regfile}      be0032 red
  cmac0      {u_eq_core.g_cmac[0]}      f3c300 yellow
  cmac1      {u_eq_core.g_cmac[1]}      f99379 salmon
  recip      {u_eq_core.u_recip}        882d17 rust
  demapper   {u_eq_core.u_demapper}     875692 purple
  llr_port   {u_llr_port}               e68fac pink
  control    {u_control}                654522 brown
  psfch      {u_psfch}                  b3446c raspberry
  sensing    {u_sensing}                17becf teal
  config     {u_config}                 c2b280 khaki
  reset      {u_core_reset u_cfg_reset} 555555 charcoal
  unassigned {}                         c0c0c0 grey
}

proc unit_of_name {name} {
  global units
  set name [string map {\\ {}} $name]
  set best ""
  set best_length 0
  foreach {unit prefixes colour colour_name} $units {
    foreach prefix $prefixes {
      set length [string length $prefix]
      if {$length > $best_length && [string equal -length $length $prefix $name]
          && [string index $name $length] in {. /}} {
        set best $unit
        set best_length $length
      }
    }
  }
  return $best
}

# named cells and macros take their unit from the name
set cells {}
set physical 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr physical
    continue
  }
  lappend cells $inst
  set unit($inst) [unit_of_name [$inst getName]]
  if {$unit($inst) eq ""} {
    unset unit($inst)
  }
}

# clock, set, reset and scan pins carry no data
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {$pin in {CLK GCLK SE SET RESET}} {
      set control_net($net) 1
      continue
    }
    if {$pin eq "SI"} {
      continue
    }
    switch [$mterm getIoType] {
      OUTPUT {
        lappend outputs($inst) $net
        lappend drivers($net) $inst
      }
      INPUT {
        lappend inputs($inst) $net
        lappend loads($net) $inst
      }
    }
  }
}

# a buffer tree counts as one net, and a tree with a clock, reset or scan enable
# pin or with more sinks than the limit is left out of the walk
set fanout_limit 48
foreach net [array names drivers] {
  set inst [lindex $drivers($net) 0]
  set parent($net) $net
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [info exists inputs($inst)]} {
    set parent($net) [lindex $inputs($inst) 0]
  }
}
proc tree_root {net} {
  global parent
  set seen {}
  while {[info exists parent($net)] && $parent($net) ne $net && $net ni $seen} {
    lappend seen $net
    set net $parent($net)
  }
  return $net
}
foreach net [array names loads] {
  set root [tree_root $net]
  set tree($net) $root
  if {![info exists tree_sinks($root)]} {
    set tree_sinks($root) 0
  }
  foreach inst $loads($net) {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr tree_sinks($root)
    }
  }
}
foreach net [array names control_net] {
  set tree_sinks([tree_root $net]) inf
}
set skipped_nets 0
foreach net [array names loads] {
  if {$tree_sinks($tree($net)) > $fanout_limit} {
    if {$tree_sinks($tree($net)) != inf} {
      set wide_loads($net) $loads($net)
    }
    unset loads($net)
    incr skipped_nets
  }
}

# in each wave, every unassigned cell next to the front takes the unit that most
# of its neighbours in the front hold
proc walk {front directions} {
  global unit inputs outputs drivers loads
  set reached 0
  while {[llength $front] > 0} {
    array unset votes
    foreach inst $front {
      foreach direction $directions {
        if {$direction eq "fanin"} {
          set nets [expr {[info exists inputs($inst)] ? $inputs($inst) : {}}]
          set ends drivers
        } else {
          set nets [expr {[info exists outputs($inst)] ? $outputs($inst) : {}}]
          set ends loads
        }
        foreach net $nets {
          if {![info exists loads($net)] || ![info exists drivers($net)]} {
            continue
          }
          foreach next [set ${ends}($net)] {
            if {![info exists unit($next)]} {
              dict incr votes($next) $unit($inst)
            }
          }
        }
      }
    }
    set front {}
    foreach inst [array names votes] {
      set unit($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes($inst)]] 0]
      lappend front $inst
      incr reached
    }
  }
  return $reached
}

# cells take the unit of their nearest registers or macros, in fan-in and fan-out alike
set named [array names unit]
set by_walk [walk $named {fanin fanout}]

# the buffers of wide trees, reset included, are then coloured as the cells they drive
array set loads [array get wide_loads]
set by_tree [walk [array names unit] fanin]
set unassigned [expr {[llength $cells] - [array size unit]}]
puts "units: [llength $named] cells by name, $by_walk by the walk, $by_tree in wide trees, $unassigned unassigned"

# area of every unit in each pixel
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set height 700
set scale [expr {$height / $die_height}]
set width [expr {int(ceil($die_width * $scale))}]

foreach {name prefixes colour colour_name} $units {
  set rgb($name) [lmap position {0 2 4} {scan [string range $colour $position [expr {$position + 1}]] %x}]
}

proc pixel_span {low high} {
  global scale
  set first [expr {int(floor($low * $scale))}]
  set last [expr {int(ceil($high * $scale)) - 1}]
  return [list $first [expr {max($first, $last)}]]
}

set macros {}
set macro_count {}
foreach inst $cells {
  set name [expr {[info exists unit($inst)] ? $unit($inst) : "unassigned"}]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin] - $die_x) / $dbu}]
  set y0 [expr {double([$box yMin] - $die_y) / $dbu}]
  set x1 [expr {double([$box xMax] - $die_x) / $dbu}]
  set y1 [expr {double([$box yMax] - $die_y) / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $name $x0 $y0 $x1 $y1]
    dict incr macro_count $name
    continue
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  lappend members($name) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $area $x0 $y0 $x1 $y1]

  lassign [pixel_span $x0 $x1] column_first column_last
  lassign [pixel_span $y0 $y1] row_first row_last
  for {set row $row_first} {$row <= $row_last} {incr row} {
    set overlap_y [expr {min($y1, ($row + 1) / $scale) - max($y0, $row / $scale)}]
    for {set column $column_first} {$column <= $column_last} {incr column} {
      set overlap_x [expr {min($x1, ($column + 1) / $scale) - max($x0, $column / $scale)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        lappend cover($row,$column) $name [expr {$overlap_x * $overlap_y}]
      }
    }
  }
}

# pixel colours on white: cells mix by area and fade below 50% cover, macros
# are a pale fill with a dark outline
set pixel_area [expr {1.0 / ($scale * $scale)}]
for {set row 0} {$row < $height} {incr row} {
  set image($row) [lrepeat [expr {$width * 3}] 255]
}
proc put_pixel {row column colour} {
  global image width height
  if {$row >= 0 && $row < $height && $column >= 0 && $column < $width} {
    lset image($row) [expr {$column * 3}] [lindex $colour 0]
    lset image($row) [expr {$column * 3 + 1}] [lindex $colour 1]
    lset image($row) [expr {$column * 3 + 2}] [lindex $colour 2]
  }
}
proc mix {colour weight} {
  lmap channel $colour {expr {int(round(255 - (255 - $channel) * $weight))}}
}

foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  lassign [pixel_span $x0 $x1] column_first column_last
  lassign [pixel_span $y0 $y1] row_first row_last
  for {set row $row_first} {$row <= $row_last} {incr row} {
    for {set column $column_first} {$column <= $column_last} {incr column} {
      set edge [expr {$row == $row_first || $row == $row_last || $column == $column_first || $column == $column_last}]
      if {$edge} {
        put_pixel $row $column [lmap channel $rgb($name) {expr {int(0.6 * $channel)}}]
      } else {
        put_pixel $row $column [mix $rgb($name) 0.35]
      }
    }
  }
}

foreach key [array names cover] {
  lassign [split $key ,] row column
  set total 0.0
  set sum {0.0 0.0 0.0}
  foreach {name area} $cover($key) {
    set total [expr {$total + $area}]
    set sum [lmap part $sum channel $rgb($name) {expr {$part + $area * $channel}}]
  }
  set colour [lmap part $sum {expr {$part / $total}}]
  put_pixel $row $column [mix $colour [expr {min(1.0, 2.0 * $total / $pixel_area)}]]
}

# die outline and pins
for {set column 0} {$column < $width} {incr column} {
  put_pixel 0 $column {0 0 0}
  put_pixel [expr {$height - 1}] $column {0 0 0}
}
for {set row 0} {$row < $height} {incr row} {
  put_pixel $row 0 {0 0 0}
  put_pixel $row [expr {$width - 1}] {0 0 0}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set column [expr {int(double(([$box xMin] + [$box xMax]) / 2 - $die_x) / $dbu * $scale)}]
    set row [expr {int(double(([$box yMin] + [$box yMax]) / 2 - $die_y) / $dbu * $scale)}]
    foreach step_row {-1 0 1} {
      foreach step_column {-1 0 1} {
        put_pixel [expr {min($height - 1, max(0, $row + $step_row))}] \
          [expr {min($width - 1, max(0, $column + $step_column))}] {0 0 0}
      }
    }
  }
}

# the gui has eight highlight colours, too few for the units, so the png is
# written here, rows from the top
proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw {}
for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
  append raw [binary format cc* 0 $image($row)]
}
set channel [open $::env(SLRX_UNIT_IMAGE) wb]
puts -nonewline $channel [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $channel [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $channel [png_chunk IEND {}]
close $channel

# unit table: cells, area, centroid, 5% and 95% quantiles of the cell centres, and the full box
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}
set channel [open $::env(SLRX_UNIT_TABLE) w]
set row_format "%-10s %-9s %7s %9s %6s %8s %8s %6s %6s %6s %6s %6s %6s %6s %6s"
puts $channel [format $row_format unit colour cells area_um2 macros centre_x centre_y \
  x_5% x_95% y_5% y_95% x_min y_min x_max y_max]
set total_cells 0
set total_area 0.0
foreach {name prefixes colour colour_name} $units {
  set macro_number [expr {[dict exists $macro_count $name] ? [dict get $macro_count $name] : 0}]
  if {![info exists members($name)]} {
    continue
  }
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set xs {}
  set ys {}
  lassign {inf inf -inf -inf} x_min y_min x_max y_max
  foreach member $members($name) {
    lassign $member x y cell_area x0 y0 x1 y1
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $x * $cell_area}]
    set sum_y [expr {$sum_y + $y * $cell_area}]
    lappend xs $x
    lappend ys $y
    set x_min [expr {min($x_min, $x0)}]
    set y_min [expr {min($y_min, $y0)}]
    set x_max [expr {max($x_max, $x1)}]
    set y_max [expr {max($y_max, $y1)}]
  }
  set count [llength $members($name)]
  incr total_cells $count
  set total_area [expr {$total_area + $area}]
  puts $channel [format $row_format $name $colour_name $count [format %.1f $area] $macro_number \
    {*}[lmap value [list [expr {$sum_x / $area}] [expr {$sum_y / $area}] \
      [quantile $xs 0.05] [quantile $xs 0.95] [quantile $ys 0.05] [quantile $ys 0.95] \
      $x_min $y_min $x_max $y_max] {format %.1f $value}]]
}
puts $channel [string trimright [format $row_format total "" $total_cells [format %.1f $total_area] [llength $macros] {*}[lrepeat 10 ""]]]
puts $channel ""
puts $channel "Database [file tail $::env(SLRX_UNIT_DB)], die [format %.1f $die_width] x [format %.1f $die_height] um, in um from the die origin."
puts $channel "Units: [llength $named] cells by name, $by_walk by the walk, $by_tree in wide trees, $unassigned unassigned."
puts $channel "Left out of the walk: $skipped_nets nets in trees over $fanout_limit sinks or with clock, reset or scan enable pins."
puts $channel "Not drawn: $physical physical cells (taps, fillers)."
close $channel
puts "units: $::env(SLRX_UNIT_IMAGE) ${width}x$height, $::env(SLRX_UNIT_TABLE)"
