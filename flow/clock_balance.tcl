# gated branch balancing
# the tree builder balances the branches behind clock gates against the ungated registers only coarsely, and in
# the first trees of this outline the gated registers arrived 60 to 110 ps before the ungated ones at SS; a chain
# of buffers ahead of each early gate's clock pin moves its whole branch, and gives its enable the same time more
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc branch_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set branch [clock_gate_of [$inst findITerm CLK]]
    if {$branch ne ""} {
      dict lappend arrivals $branch [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tolerance 12.0
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrivals [branch_arrivals]

  # each gate's root is the port above it, and the ungated registers of that port set the target
  set targets {}
  dict for {branch values} $arrivals {
    if {[lindex $branch 0] eq "port"} {
      dict set targets [lindex $branch 1] [mean $values]
      puts [format "clock balance round %d: %s ungated, %d registers, mean %.1f ps" $round [lindex $branch 1] [llength $values] [mean $values]]
    }
  }
  set added 0
  dict for {branch values} $arrivals {
    if {[lindex $branch 0] ne "gate"} {
      continue
    }
    set gate [$block findInst [lindex $branch 1]]
    set clock_pin [$gate findITerm CLK]
    set root [clock_gate_of $clock_pin]
    if {[lindex $root 0] ne "port" || ![dict exists $targets [lindex $root 1]]} {
      continue
    }
    set early [expr {[dict get $targets [lindex $root 1]] - [mean $values]}]
    if {$early < $tolerance} {
      continue
    }

    # about 20 ps a buffer at SS, and later rounds add what is still missing
    set count [expr {max(1, int($early / 20.0))}]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name "clock_balance_${inserted}"
      set buffer [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block "${name}_clock"]
      $net setSigType CLOCK
      set upstream [$clock_pin getNet]
      $clock_pin disconnect
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
      incr added
    }
    puts [format "clock balance round %d: %s %.1f ps early over %d registers, %d buffers" $round [$gate getName] $early [llength $values] $count]
  }
  puts "clock balance round $round: $added buffers"
  if {$added == 0} {
    break
  }
}
puts "clock balance: $inserted buffers ahead of clock gates"
