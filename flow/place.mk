export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SLRX_SCAN_CHAINS = $(RESULTS_DIR)/scan_chains.txt
export GPL_TIMING_DRIVEN = 1
# one timing-driven reweighting, at 25% overflow: its repair_design took 9 minutes on the clumped placement at 63%
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow 25
# the routability loop took 17 of the 38 placement minutes in a trial, too long for ci; congestion is judged at global route
export GPL_ROUTABILITY_DRIVEN = 0
# the cells fill about 30% of the core outside the macros, and at 0.60 they packed the north end while the band
# east of the estimate srams stayed nearly empty, so the target density is lower
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl
