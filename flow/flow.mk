FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = build/flow
FLOW_THREADS ?= 8
DESIGN_JSON ?= design.json
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/slrx/base

# the platform overwrites DONT_USE_CELLS, so it is given on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R
FLOW_DONT_USE_EARLY = $(FLOW_DONT_USE) SDF* *_ASAP7_75t_SL

FLOW_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	SLRX_DESIGN_JSON=$(DESIGN_JSON) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys)

FLOW_RTL = $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_COMMON = flow/config.mk flow/synth.mk constraints/slrx.sdc

# a stage reruns when the content of its inputs changes, not their dates, so that a kept build folder
# survives a fresh checkout; the checksum file is rewritten only when a checksum differs, and each stage
# reads the common settings and its own stage's file, so a later stage's setting reruns no earlier stage
define flow_inputs
$(FLOW_BUILD)/$(1).inputs: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

# synthesis reads only the source list of the design description, so its bench and sign-off entries do not
# rerun the flow
$(FLOW_BUILD)/synth.inputs: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(FLOW_RTL) flow/synth.mk; $(or $(PYTHON_EXE),python3) -c 'import json, sys; design = json.load(open(sys.argv[1])); print("sources", json.dumps([design["files"], design.get("inc")]))' $(DESIGN_JSON); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call flow_inputs,floorplan,flow/floorplan.mk flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call flow_inputs,global,flow/place.mk flow/pins.tcl flow/scan_stitch.tcl flow/legalize.tcl $(FLOW_COMMON)))
$(eval $(call flow_inputs,place,flow/place.mk flow/place_repair.tcl $(FLOW_COMMON)))
$(eval $(call flow_inputs,cts,flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/clock_groups.tcl $(FLOW_COMMON)))
$(eval $(call flow_inputs,grt,flow/route.mk flow/global_route.tcl $(FLOW_COMMON)))
$(eval $(call flow_inputs,final,flow/route.mk flow/final_report.tcl flow/net_names.tcl $(FLOW_COMMON)))

.PHONY: flow-synth flow-floorplan flow-global flow-place flow-cts flow-grt flow-final
flow-synth: $(FLOW_BUILD)/synth.odb
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-global: $(FLOW_BUILD)/global.odb
flow-place: $(FLOW_BUILD)/place.odb
flow-cts: $(FLOW_BUILD)/cts.odb
flow-grt: $(FLOW_BUILD)/grt.odb
flow-final: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.inputs
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_EARLY)" do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $@

# synthesis copies the constraints once; the floorplan takes the current ones, so that a change of the
# constraints alone does not synthesize again
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_BUILD)/floorplan.inputs
	cp constraints/slrx.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_EARLY)" do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# global placement with the scan chains, and a legal copy of it for the ci checks
$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/global.inputs
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	SLRX_GLOBAL_DB=$(FLOW_RESULTS)/3_3_place_gp.odb SLRX_LEGAL_DB=$@ \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/legalize.tcl

# repair and legalization continue from the global placement
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/global.odb $(FLOW_BUILD)/place.inputs
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.inputs
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $@

# global route and its repairs; the detailed route is the ECO stage's, after its repairs, because the router
# has no incremental mode and a second whole route of the block costs about three hours
$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/grt.inputs
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-grt
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_BUILD)/grt.sdc
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# the last repairs and the detailed route, then the fixes on the routed block
include flow/eco.mk
include flow/eco_fix.mk

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/final.inputs
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish
	cp $(FLOW_RESULTS)/6_final.odb $@

# layout and abstract
.PHONY: flow-gds flow-abstract
flow-gds: $(FLOW_RESULTS)/6_final.gds
flow-abstract: $(FLOW_RESULTS)/slrx.lef

$(FLOW_RESULTS)/6_final.gds: $(FLOW_BUILD)/final.odb
	$(FLOW_ORFS) do-gds

$(FLOW_RESULTS)/slrx.lef: $(FLOW_RESULTS)/6_final.gds
	$(FLOW_ORFS) do-generate_abstract

# floorplan and scan plan check, run in ci on the global placement
FLOW_CHECK_DB ?= $(FLOW_BUILD)/global.odb
.PHONY: flow-check flow-check-bad
flow-check: $(FLOW_CHECK_DB)
	SLRX_CHECK_DB=$< openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# each bad case damages a copy of the placed database, and the check must fail on it
FLOW_BAD_CASES = $(wildcard tests/cases/floorplan/*.tcl)
flow-check-bad: $(FLOW_CHECK_DB)
	@mkdir -p $(FLOW_BUILD)/bad
	@for case in $(FLOW_BAD_CASES); do \
		name=$$(basename $$case .tcl); \
		log=$(FLOW_BUILD)/bad/$$name.log; \
		SLRX_CHECK_DB=$< SLRX_DAMAGED_DB=$(FLOW_BUILD)/bad/$$name.odb openroad -no_init -no_splash -threads 1 -exit $$case > $$log 2>&1 || { echo "$$name: could not build the bad case"; exit 1; }; \
		SLRX_CHECK_DB=$(FLOW_BUILD)/bad/$$name.odb openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl >> $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ]; then echo "$$name: the check gave $$status on a bad floorplan, not 1"; exit 1; fi; \
		grep '^FAIL' $$log | sed "s/^/$$name: /"; \
	done

# placement and routed layout pictures
.PHONY: flow-image flow-layout-image
flow-image: $(FLOW_BUILD)/place.png
flow-layout-image: $(FLOW_BUILD)/final.png
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/placement_image.tcl flow/placement_view.tcl
	SLRX_IMAGE_DB=$< SLRX_IMAGE=$@ SLRX_IMAGE_VIEW=flow/placement_view.tcl \
		xvfb-run -a openroad -no_init -no_splash -threads 1 -exit flow/placement_image.tcl
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb flow/placement_image.tcl flow/layout_view.tcl
	SLRX_IMAGE_DB=$< SLRX_IMAGE=$@ SLRX_IMAGE_VIEW=flow/layout_view.tcl \
		xvfb-run -a openroad -no_init -no_splash -threads 1 -exit flow/placement_image.tcl

include flow/unit_image.mk
include flow/views.mk
