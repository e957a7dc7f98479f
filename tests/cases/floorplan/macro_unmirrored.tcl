# a west grid sram in R0, its pins facing the west edge
read_db $::env(SLRX_CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [regexp {u_ram0} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}
write_db $::env(SLRX_DAMAGED_DB)
