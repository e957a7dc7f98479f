# resource reduction by layer
# the first full pass left most detailed route violations on M2 (end-of-line rules at the pins) while M4 carried
# 8% of the demand, so M2 and M3 lose more of their resources than the layers above, which moves wires up
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15

# repair with global-route parasitics
# ORFS's repair after global routing runs until every endpoint is met or given up, which took over a thousand
# moves on one clock gate enable after the tree, so its helper is bounded here as after the tree
proc ::repair_timing_helper {args} {
  repair_timing -setup -setup_margin 0 -max_iterations 400 -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -skip_gate_cloning -verbose
}
