export DESIGN_NAME = slrx
export DESIGN_NICKNAME = slrx
export PLATFORM = asap7

include flow/synth.mk

# ORFS's metric reports take about two minutes a stage and are read by nothing here
export SKIP_REPORT_METRICS = 1

# outline
# 4:1, long axis north-south, the largest on the site and row grid inside the specification's die area band,
# for 52% of the routed area of the fourth pass (specification, section Floorplan)
export DIE_AREA = 0 0 130.41 521.64
export CORE_AREA = 2 2 128.41 519.64

# repair margins, every stage
# the constraints already hold 10 ps of hold uncertainty
export HOLD_SLACK_MARGIN = 5
# a cloned clock gate hangs on the tree apart from its own branch and lost 344 ps on its enable in a trial
export SKIP_GATE_CLONING = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# settings by stage
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
