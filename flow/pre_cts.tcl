# clock wires are estimated on M5 and M6, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layers {M5 M6}

# the tree builder would give the srams a macro tree clocked ahead of the flip-flops,
# so their clock pins leave the net now and join the nearest register leaf after the tree
set ::sram_clock_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_roots [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
