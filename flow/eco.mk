FLOW_ECO_TIMEOUT ?= 5h

# FLOW_ECO=0 routes the globally routed database in detail with ORFS's own step and passes it to the final stage,
# without the stage's repairs; the setting is one of the stage's inputs, so it must be given to every later make
# command that reaches this stage, or the stage runs in full
FLOW_ECO ?= 1
FLOW_ECO_INPUTS = flow/eco.mk flow/eco_extract.tcl flow/eco_lift.tcl flow/eco_session.tcl flow/eco_clock.tcl flow/eco.tcl flow/eco_detail.tcl \
	flow/clock_groups.tcl \
	flow/global_route.tcl $(FLOW_COMMON)

$(FLOW_BUILD)/eco.inputs: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(FLOW_ECO_INPUTS); echo "FLOW_ECO=$(FLOW_ECO)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: flow-eco
flow-eco: $(FLOW_BUILD)/eco.odb

# the repairs on the globally routed database: port registers late on the clock (flow/eco_lift.tcl, between two
# estimates), clock pin slew, slew and load with the test controls free, setup by sizing, and hold; then the
# detailed route of the block (flow/eco.tcl); the fix stage (flow/eco_fix.mk) continues from its result; the
# stage also takes a routed database, whose wires it extracts
ifeq ($(FLOW_ECO),0)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/eco.inputs
	@echo "eco: repairs skipped (FLOW_ECO=0), ORFS routes the block in detail"
	rm -f $@ $(FLOW_BUILD)/eco.sdc
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_BUILD)/eco.sdc
else
$(FLOW_BUILD)/eco_routed.odb: $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/eco.inputs
	rm -f $@ $(FLOW_BUILD)/eco_before.spef $(FLOW_BUILD)/eco_lifted.odb $(FLOW_BUILD)/eco_lifted.spef \
		$(FLOW_BUILD)/eco_routed.sdc
	timeout $(FLOW_ECO_TIMEOUT) $(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		SLRX_ECO_DB=$(abspath $<) SLRX_ECO_SPEF=$(abspath $(FLOW_BUILD)/eco_before.spef) \
		RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_extract run
	timeout $(FLOW_ECO_TIMEOUT) $(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		SLRX_ECO_DB=$(abspath $<) SLRX_ECO_SPEF=$(abspath $(FLOW_BUILD)/eco_before.spef) \
		SLRX_ECO_RESULT=$(abspath $(FLOW_BUILD)/eco_lifted.odb) \
		RUN_SCRIPT=$(abspath flow/eco_lift.tcl) RUN_LOG_NAME_STEM=eco_lift run
	timeout $(FLOW_ECO_TIMEOUT) $(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		SLRX_ECO_DB=$(abspath $(FLOW_BUILD)/eco_lifted.odb) SLRX_ECO_SPEF=$(abspath $(FLOW_BUILD)/eco_lifted.spef) \
		RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_lifted_extract run
	timeout $(FLOW_ECO_TIMEOUT) $(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		SLRX_ECO_DB=$(abspath $(FLOW_BUILD)/eco_lifted.odb) SLRX_ECO_SPEF=$(abspath $(FLOW_BUILD)/eco_lifted.spef) \
		SLRX_ECO_RESULT=$(abspath $@) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco run
	test -s $@ && test -s $(FLOW_BUILD)/eco_routed.sdc
endif
