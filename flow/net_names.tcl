# the scan stitch names each enable buffer and lockup latch after the net that it drives; a verilog netlist
# cannot hold an instance and a net of one name, and a SPEF node of such a net (NAME:INDEX) reads as a pin of the
# instance, so that the timer drops those nodes (STA-1652) and times the net without its wires; those nets take
# a suffix; returns how many were renamed
proc rename_nets_apart_from_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}
