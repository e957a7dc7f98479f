set_propagated_clock [all_clocks]
source flow/clock_balance.tcl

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
set index 0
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
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no leaf of the $root tree for $name"
  }

  # the sram clock pin is a heavy load, so it gets a buffer of its own beside the pin, fed from the net
  # above the leaf buffer, which arrives about as early as the leaf's flip-flops
  set leaf_buffer [$best_driver getName]
  set parent [[$best_driver findITerm A] getNet]
  set macro_box [[$block findInst $name] getBBox]
  set outside [ord::microns_to_dbu 3]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $outside}]
  } else {
    set x [expr {[$macro_box xMax] + $outside}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "sram_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "sram clock: $name beside its pin, fed from [$parent getName] above $leaf_buffer, [ord::dbu_to_microns $best_distance] um away"
  incr index
}

# port budgets count from the mean arrival at the port registers once the tree exists, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SLRX_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# far clock pins grouped under buffers of their own: in the second pass the leaf nets of the ingest skid
# gates ran up to 150 um and their far pins saw 170 ps at TT after routing (limit 60 ps)
source flow/clock_groups.tcl
split_slow_clock_nets 50 30 BUFx12_ASAP7_75t_L cts_clock
estimate_parasitics -placement

# slew and load repair after every step that added or rewired cells since placement repair
# (scan stitch, port and enable buffers, lockup latches, clock gate copies, sram clock buffers), with
# scan_mode free, because the flow mode holds it at 0, under which the reset bypass select is constant and
# no repair saw the nets that it drives (sign-off times them in every mode)
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# setup repair stops after 400 moves, because it spent over a thousand on one clock gate enable without
# changing its slack; hold repair stops at 6% more cells, because paths whose hold and setup both depend
# on a long clock wire took over 5,000 buffers in a trial without any gain
repair_timing -setup -setup_margin 0 -max_iterations 400 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 6 -skip_gate_cloning -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
