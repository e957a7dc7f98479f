set block [ord::get_db_block]

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# south through the west half of a slice and back north through the east half, so a chain starts and ends near the north pins
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[scan_location $flop]}]]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $down $up] {lindex $entry 0}
}

# a synchronizer's first stage is fed, through buffers and inverters only, by an input port or a register of the other clock
proc first_stage {flop domain_of} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[dict exists $domain_of $inst]} {
      return [expr {[dict get $domain_of $inst] ne [dict get $domain_of $flop]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# port buffers
# the chains are stitched after port buffering, so each scan port gets its own buffer here, beside its pin
proc place_beside {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# removes a net left with a driver and no load, and the tie cell or buffer that drove it
proc remove_dangling {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_input {block chain} {
  set name "scan_in\[$chain\]"
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  place_beside $buffer $bterm
  return $buffered
}

# the scan output ports are tied low in the rtl, and their tie cells and port buffers give way to a buffer of the chain
proc drive_scan_out {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dangling $block $old
  }
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  place_beside $buffer $bterm
}

# clock domains
set domain_of {}
foreach clock {clk cfg_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain_of $inst $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
    utl::error FLW 921 "scan flip-flop [$inst getName] is clocked by neither clk nor cfg_clk"
  }
}
set core_flops [dict keys [dict filter $domain_of value clk]]
set config_flops [dict keys [dict filter $domain_of value cfg_clk]]

# chains 0 to 14 from equal slices of the clk flip-flops, west to east, and chain 15 from the cfg_clk ones
set core_chains 15
set by_x [lsort -integer -index 1 [lmap flop $core_flops {list $flop {*}[scan_location $flop]}]]
proc clock_net {flop} {
  [[$flop findITerm CLK] getNet] getName
}

# flip-flops of one clock net follow each other along the serpentine, so a chain changes clock branch
# only a few times, and a lockup latch takes each change
proc by_clock {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [clock_net $flop] $flop
  }
  concat {*}[dict values $groups]
}

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
  lappend chains [by_clock [serpentine [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]]
}
lappend chains [by_clock [serpentine $config_flops]]

# no chain ends on a synchronizer's first stage, because the scan output would then load it
set ordered {}
foreach flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [first_stage [lindex $flops $end] $domain_of]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 922 "a scan chain holds only synchronizer first stages"
  }
  set tail [lindex $flops $end]
  lappend ordered [concat [lreplace $flops $end $end] [list $tail]]
}

# scan enable tree along the chains: a BUFx2 for every 24 flip-flops and a BUFx4 for every chain
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [scan_location $inst] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc enable_buffer {block master name location loads} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $buffer
}

set db [ord::get_db]
set leaf_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set chain 0
foreach flops $ordered {
  set leaves {}
  for {set first 0} {$first < [llength $flops]} {incr first 24} {
    set group [lrange $flops $first [expr {$first + 23}]]
    set name "scan_enable_${chain}_[llength $leaves]"
    set loads [lmap flop $group {$flop findITerm SE}]
    lappend leaves [enable_buffer $block $leaf_master $name [centroid $group] $loads]
  }
  set root [enable_buffer $block $chain_master "scan_enable_$chain" [centroid $leaves] [lmap leaf $leaves {$leaf findITerm A}]]
  [$root findITerm A] connect $scan_enable
  incr chain
}

# stitch
# where the clock net changes, a latch open while the launching clock is low gives the next flip-flop
# half a shift cycle of hold margin, whatever the skew between the two branches
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set listing [open $::env(SLRX_SCAN_CHAINS) w]
set chain 0
set lockups 0
foreach flops $ordered {
  set previous [scan_input $block $chain]
  set previous_flop ""
  set chain_lockups 0
  foreach flop $flops {
    if {$previous_flop ne "" && [clock_net $previous_flop] ne [clock_net $flop]} {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [scan_location $previous_flop] x0 y0
      lassign [scan_location $flop] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block $name]
      [$latch findITerm Q] connect $previous
      incr chain_lockups
    }
    set input [$flop findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $block $flop]
    set previous_flop $flop
  }
  drive_scan_out $block $chain $previous
  puts $listing "$chain [llength $flops] [lmap flop $flops {$flop getName}]"
  puts "scan chain $chain: [llength $flops] flip-flops, $chain_lockups lockup latches"
  incr lockups $chain_lockups
  incr chain
}
close $listing
puts "scan stitch: $lockups lockup latches"
global_connect
