# usage: SLRX_CHECK_DB=build/flow/place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# exits 1 on any miss and 2 when the check cannot run

set failures 0

proc fail {item message} {
  global failures
  incr failures
  puts "FAIL $item: $message"
}

proc pass {item message} {
  puts "pass $item: $message"
}

proc um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

proc near {a b {tolerance 0.0015}} {
  expr {abs($a - $b) <= $tolerance}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# the driver of a net, through buffers, inverters and clock gates, back to a port
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# a synchronizer's first stage is fed, through buffers and inverters only, by an input port or a register of the other clock
proc first_stage {flop clock_of} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[dict exists $clock_of $driver]} {
      return [expr {[dict get $clock_of $driver] ne [dict get $clock_of $flop]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc run_checks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die_box [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die_box xMax]]
  set die_height [ord::dbu_to_microns [$die_box yMax]]
  set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

  # plan
  set inset 2.0
  set site {0.054 0.270}
  set utilization_range {49.0 55.0}
  set halo 2.0
  set ring_height 42.0
  set macros {
    fakeram7_2048x39 u_ram0 2.052 2.160 MY
    fakeram7_2048x39 u_ram1 2.052 170.640 MY
    fakeram7_2048x39 u_ram2 33.372 2.160 R0
    fakeram7_2048x39 u_ram3 33.372 170.640 R0
    fakeram_256x128 u_ram0 67.662 2.160 MY
    fakeram_256x128 u_ram1 67.662 88.560 MY
    fakeram_256x128 u_ram2 67.662 174.960 MY
    fakeram_256x128 u_ram3 67.662 261.360 MY
  }
  lappend macros fakeram7_256x32 u_ring 27.972 [format %.3f [expr {floor(($core_top - $ring_height) / 2.16) * 2.16}]] MY
  # port patterns, edge, range along the edge in um, layers
  set middle [expr {round($die_height / 2)}]
  set pins [list \
    {smp_*} west {150 250} {M4 M6} \
    {dec_*} east {346 400} {M4 M6} \
    {llr_*} east [list [expr {$middle - 54}] [expr {$middle - 6}]] {M4 M6} \
    {clk rst_n} east [list [expr {$middle - 4}] [expr {$middle + 4}]] {M4 M6} \
    {csr_* cfg_clk cfg_rst_n} north {4 32} {M5 M7} \
    {rec_*} north {38 62} {M5 M7} \
    {scan_*} north [list 64 [expr {round($die_width) - 4}]] {M5 M7}]
  set signal_top_layer M7
  set supply_top_layer M9
  set scan_chains 16

  # flow settings
  set config_file flow/config.mk
  if {[info exists ::env(SLRX_CHECK_CONFIG)]} {
    set config_file $::env(SLRX_CHECK_CONFIG)
  }
  set handle [open $config_file]
  set config [read $handle]
  close $handle
  foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER} {
    if {![regexp -line "^\\s*export\\s+$name\\s*=\\s*(.*\\S)" $config -> value]} {
      fail settings "$config_file sets no $name"
      return
    }
    set setting($name) $value
  }

  # outline
  set die_found [box_um $die_box]
  set core_found [box_um [$block getCoreArea]]
  set die_same 1
  foreach a $setting(DIE_AREA) b $die_found {
    if {![near $a $b]} {
      set die_same 0
    }
  }
  if {$die_same} {
    pass die "($die_found)"
  } else {
    fail die "($die_found), DIE_AREA ($setting(DIE_AREA))"
  }
  lassign $setting(DIE_AREA) dx0 dy0 dx1 dy1
  lassign $setting(CORE_AREA) cx0 cy0 cx1 cy1
  if {![near [expr {$cx0 - $dx0}] $inset] || ![near [expr {$cy0 - $dy0}] $inset] \
      || ![near [expr {$dx1 - $cx1}] $inset] || ![near [expr {$dy1 - $cy1}] $inset]} {
    fail core "CORE_AREA ($setting(CORE_AREA)) is not DIE_AREA inset by $inset um"
  }
  lassign $core_found fx0 fy0 fx1 fy1
  lassign $site site_x site_y
  if {$fx0 < $cx0 - 0.0015 || $fx0 > $cx0 + $site_x || $fy0 < $cy0 - 0.0015 || $fy0 > $cy0 + $site_y \
      || $fx1 > $cx1 + 0.0015 || $fx1 < $cx1 - 2 * $site_x || $fy1 > $cy1 + 0.0015 || $fy1 < $cy1 - $site_y} {
    fail core "($core_found) is not CORE_AREA ($setting(CORE_AREA)) snapped to the site grid"
  } else {
    pass core "($core_found), CORE_AREA ($setting(CORE_AREA)) on the site grid"
  }
  set ratio [expr {$die_height / $die_width}]
  if {[near $ratio 4.0 0.01]} {
    pass shape "$die_width x $die_height um, 4:1 with the long axis north-south"
  } else {
    fail shape "$die_width x $die_height um, height $ratio times the width, plan 4:1 with the long axis north-south"
  }

  # macros
  set placed {}
  foreach {master_name wrapper x y orientation} $macros {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail macro "[llength $found] instances of $master_name under $wrapper, plan one"
      continue
    }
    set inst [lindex $found 0]
    lappend placed $inst
    set box [$inst getBBox]
    set where "[um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
    if {![near [um [$box xMin]] $x] || ![near [um [$box yMin]] $y] || [$inst getOrient] ne $orientation} {
      fail macro "[$inst getName] at $where, plan $x $y $orientation"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail macro "[$inst getName] is [$inst getPlacementStatus], not fixed"
    } else {
      pass macro "[$inst getName] at $where"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
      fail macro "[$inst getName] ([[$inst getMaster] getName]) is not in the plan"
    }
  }

  # keep-outs: rows and standard cells stay outside each macro's halo
  set halo_dbu [ord::microns_to_dbu $halo]
  set keepouts {}
  foreach inst $placed {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
  set row_hits 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout name kx0 ky0 kx1 ky1
      if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
        incr row_hits
        if {$row_hits <= 5} {
          fail halo "row [$row getName] enters the $halo um halo of $name"
        }
      }
    }
  }
  set cell_hits 0
  set cell_area 0
  set macro_area 0
  set placed_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
      continue
    }
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    incr placed_cells
    foreach keepout $keepouts {
      lassign $keepout name kx0 ky0 kx1 ky1
      if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
        incr cell_hits
        if {$cell_hits <= 5} {
          fail halo "[$inst getName] lies in the $halo um halo of $name"
        }
      }
    }
  }
  if {$row_hits + $cell_hits == 0} {
    pass halo "no row or cell within $halo um of a macro ($placed_cells placed cells)"
  } else {
    fail halo "$row_hits rows and $cell_hits cells within $halo um of a macro"
  }
  set strips 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr strips
    }
  }
  if {$strips >= [llength $placed]} {
    pass halo "$strips soft blockages keep room for hold buffers on the pin sides"
  } else {
    fail halo "$strips soft blockages for [llength $placed] macros"
  }

  # utilization: cells, taps and macros over the core
  set core_box [$block getCoreArea]
  set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lassign $utilization_range low high
  set text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
    [expr {$cell_area / [ord::microns_to_dbu 1] ** 2}] [expr {$macro_area / [ord::microns_to_dbu 1] ** 2}] \
    [expr {$core_area / [ord::microns_to_dbu 1] ** 2}]]
  if {$utilization >= $low && $utilization <= $high} {
    pass utilization $text
  } else {
    fail utilization "$text, plan 52% ($low to $high)"
  }

  # pins by edge and layer
  set pin_misses 0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set rule ""
    foreach {patterns edge range layers} $pins {
      foreach pattern $patterns {
        if {[string match $pattern $name] && $rule eq ""} {
          set rule [list $edge $range $layers]
        }
      }
    }
    set bpins [$bterm getBPins]
    if {$rule eq ""} {
      incr pin_misses
      fail pins "$name has no place in the plan"
      continue
    }
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
      incr pin_misses
      fail pins "$name is not placed"
      continue
    }
    lassign $rule edge range layers
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die_box xMin]} {
          set side west
          set along [um $cy]
        } elseif {[$box xMax] >= [$die_box xMax]} {
          set side east
          set along [um $cy]
        } elseif {[$box yMax] >= [$die_box yMax]} {
          set side north
          set along [um $cx]
        } else {
          set side south
          set along [um $cx]
        }
        lassign $range from to
        if {$side ne $edge || $along < $from || $along > $to || $layer ni $layers} {
          incr pin_misses
          if {$pin_misses <= 20} {
            fail pins "$name on $layer at $along um on the $side edge, plan $edge $from to $to um on [join $layers { or }]"
          }
        }
      }
    }
  }
  if {$pin_misses == 0} {
    pass pins "$pin_count signal pins on their planned edges and layers"
  } else {
    fail pins "$pin_misses of $pin_count signal pins off plan"
  }

  # routing layers
  if {$setting(MAX_ROUTING_LAYER) ne $signal_top_layer} {
    fail layers "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), plan $signal_top_layer"
  } else {
    pass layers "MAX_ROUTING_LAYER $setting(MAX_ROUTING_LAYER)"
  }
  set top_routing [$tech findLayer $signal_top_layer]
  set above 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [[$net getWire] getGeometry] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$top_routing getRoutingLevel]} {
        incr above
      }
    }
  }
  if {$above == 0} {
    pass layers "no signal wire above $signal_top_layer"
  } else {
    fail layers "$above signal wire shapes above $signal_top_layer"
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail supply "no $net_name net"
      continue
    }
    set top_level 0
    set top_name ""
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set top_name [$layer getName]
        }
      }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {$top_name ne $supply_top_layer || $pin_layers ne [list $supply_top_layer]} {
      fail supply "$net_name grid tops out on '$top_name' with pins on '$pin_layers', plan $supply_top_layer for both"
    } else {
      pass supply "$net_name grid and pins on $supply_top_layer"
    }
  }

  # scan chains, traced from each scan input
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      dict set flops $inst [source_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^DFF} $master_name]} {
      incr plain
    }
  }
  if {$plain > 0} {
    fail scan "$plain flip-flops are not scan flip-flops"
  }
  set stitched 0
  foreach inst [dict keys $flops] {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
  if {$stitched == 0} {
    fail scan "the chains are not stitched"
    return
  }
  set lengths {}
  set seen {}
  # the next scan flip-flop and the ports that a chain net reaches; repair may put buffers or inverters on a chain
  proc chain_successor {net flops} {
    set next ""
    set ports {}
    set front [list $net]
    for {set hop 0} {$hop < 16 && [llength $front] > 0} {incr hop} {
      set ahead {}
      foreach current $front {
        foreach bterm [$current getBTerms] {
          lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $flops $inst]} {
            set next $inst
          } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
              lappend ahead $out
            }
          } elseif {[string match scan_lockup_* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
            set out [[$inst findITerm Q] getNet]
            if {$out ne "NULL"} {
              lappend ahead $out
            }
          }
        }
      }
      if {$next ne ""} {
        break
      }
      set front $ahead
    }
    return [list $next $ports]
  }

  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail scan "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
      lassign [chain_successor $net $flops] next ports
      if {$next eq "" || [dict exists $seen $next]} {
        break
      }
      dict set seen $next $chain
      lappend clocks [dict get $flops $next]
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set ends_at ""
    if {$net ne "NULL"} {
      lassign [chain_successor $net $flops] unused ports
      foreach port $ports {
        if {$ends_at eq "" || $port eq "scan_out\[$chain\]"} {
          set ends_at $port
        }
      }
    }
    set expected_clock [expr {$chain == $scan_chains - 1 ? "cfg_clk" : "clk"}]
    set clocks [lsort -unique $clocks]
    if {$ends_at ne "scan_out\[$chain\]"} {
      fail scan "chain $chain ends at '$ends_at' after $length flip-flops, not at scan_out\[$chain\]"
    } elseif {$clocks ne [list $expected_clock]} {
      fail scan "chain $chain holds flip-flops clocked by '$clocks', plan $expected_clock"
    } elseif {[first_stage $last $flops]} {
      fail scan "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
    if {$chain < $scan_chains - 1} {
      lappend lengths $length
    }
  }
  set missing [expr {[dict size $flops] - [dict size $seen]}]
  if {$missing > 0} {
    fail scan "$missing scan flip-flops are on no chain"
  }
  if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      fail scan "core chain lengths $lengths differ by $spread"
    } else {
      pass scan "[dict size $seen] flip-flops on $scan_chains chains, core chains of [lindex $lengths 0] or [lindex $lengths end]"
    }
  }
}

if {![info exists ::env(SLRX_CHECK_DB)]} {
  puts "FAIL setup: SLRX_CHECK_DB names no database"
  exit 2
}
if {[catch {read_db $::env(SLRX_CHECK_DB)} message]} {
  puts "FAIL setup: $message"
  exit 2
}
if {[catch run_checks message]} {
  puts "FAIL setup: the check stopped: $message"
  exit 2
}
if {$failures > 0} {
  puts "floorplan check: $failures misses in $::env(SLRX_CHECK_DB)"
  exit 1
}
puts "floorplan check: $::env(SLRX_CHECK_DB) holds to the plan"
