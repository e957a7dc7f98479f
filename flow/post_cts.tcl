set block [ord::get_db_block]

# sram clock pins on the nearest leaf net of their own tree
# a leaf belongs to the tree of the first net above it, through buffers and inverters only, that a port
# or another cell drives, so the leaves behind a clock gate never take an ungated sram
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net $driver [clock_root $net]]
  }
}
dict for {name root} $::sram_clock_roots {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no leaf of the $root tree for $name"
  }
  $pin connect $best
  puts "sram clock: $name on [$best getName], [ord::dbu_to_microns $best_distance] um from its buffer"
}

# port budgets count from the mean arrival at the port registers once the tree exists, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SLRX_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
