# the platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# nets named as instances take a suffix (flow/net_names.tcl); the fix stage renames them on the routed block
source [file join [file dirname [info script]] net_names.tcl]
set block [ord::get_db_block]
puts "final netlist: [rename_nets_apart_from_instances] nets renamed apart from their instances"
