# an estimate sram 5 um east of its place
read_db $::env(SLRX_CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {u_ram2} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu 5]}] $y
    $inst setPlacementStatus LOCKED
  }
}
write_db $::env(SLRX_DAMAGED_DB)
