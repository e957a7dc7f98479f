# 30% of the standard cells moved from LVT to their SLVT masters
read_db $::env(SLRX_TARGETS_DB)
set db [ord::get_db]
set candidates {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr cells
    if {[string match *_ASAP7_75t_L $name]} {
      lappend candidates $inst
    }
  }
}
set wanted [expr {int(0.30 * $cells)}]
set swapped 0
foreach inst $candidates {
  if {$swapped >= $wanted} {
    break
  }
  set slvt [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "$swapped of $cells standard cells swapped to SLVT"
write_db $::env(SLRX_DAMAGED_DB)
