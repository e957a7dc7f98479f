export DESIGN_NAME = slrx
export DESIGN_NICKNAME = slrx
export PLATFORM = asap7

# sources
SLRX_DESIGN_JSON ?= design.json
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLRX_DESIGN_JSON))
export VERILOG_INCLUDE_DIRS = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(SLRX_DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang

# constraints: the flow mode leaves scan_en free so that shift paths get hold repair
export SDC_FILE = constraints/slrx.sdc
export SLRX_SDC = constraints/slrx.sdc
export SLRX_MODE = flow
export ABC_CLOCK_PERIOD_IN_PS = 1000

# libraries: lvt base, slvt for repair, rvt only for the port driver that the constraints name
export ASAP7_USE_VT = LVT SLVT RVT
SRAM_MASTERS = fakeram7_2048x39 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# ORFS's "area" abc script maps for delay in one pass: 4 minutes in place of 7, with fewer cells and less negative slack
export ABC_AREA = 1
# the largest tables are 128 x 36 bit program roms, which map to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# ORFS's metric reports take about two minutes a stage and are read by nothing here
export SKIP_REPORT_METRICS = 1

# floorplan
export DIE_AREA = 0 0 128 512
export CORE_AREA = 2 2 126 510
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/pdn.tcl
# the constraints already hold 10 ps of hold uncertainty
export HOLD_SLACK_MARGIN = 5
# a cloned clock gate hangs on the tree apart from its own branch and lost 344 ps on its enable in a trial
export SKIP_GATE_CLONING = 1

# placement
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
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl

# routing
# repair stops after the clock tree, and the last misses are mended on the routed database
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
