# every fifth standard cell removed, which takes about four points off the utilization
read_db $::env(SLRX_TARGETS_DB)
set index 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[incr index] % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed standard cells removed"
write_db $::env(SLRX_DAMAGED_DB)
