# setup repair on the legal placement, limited to the worst 5% of the violating endpoints; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 5 -skip_last_gasp -skip_gate_cloning -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
