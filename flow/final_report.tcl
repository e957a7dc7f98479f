# the platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the scan stitch names each enable buffer and lockup latch after the net that it drives, and a verilog
# netlist cannot hold an instance and a net of one name, so those nets take a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final netlist: $renamed nets renamed apart from their instances"
