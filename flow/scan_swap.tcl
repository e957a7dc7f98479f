set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} $master_name]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
    utl::error FLW 912 "[$inst getName] is a $master_name, which has no scan equivalent"
  }
}

# each flip-flop becomes an SDFHx1 of its own threshold
# SDFHx1 has pins that DFFHQN lacks, so swapMaster refuses it and the flip-flop is created again under its own name
# SE and SI stay open until the chains are stitched after global placement, where the enable gets a tree by location
foreach flop $flops {
  regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> threshold
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$threshold]
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
}
global_connect
puts "scan swap: [llength $flops] flip-flops replaced by SDFH"
