# the fix stage: the last repairs on the routed block, on its extraction (flow/eco_fix.tcl), in the flow mode
# (threshold swaps, then hold and slew buffers) and then in the shift mode (hold buffers at scan inputs only),
# and the route of the nets that they changed (flow/eco_route.tcl); its sessions load the typical corner as
# well, which sign-off times and the rest of the flow does not; it first renames the nets that share a name
# with an instance, whose extracted wires the timer otherwise drops (flow/net_names.tcl)
FLOW_ECO_FIX_INPUTS = flow/eco_fix.mk flow/eco_fix.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_detail.tcl flow/eco_hold.tcl flow/eco_extract.tcl flow/eco_session.tcl \
	flow/eco_clock.tcl flow/net_names.tcl flow/global_route.tcl $(FLOW_COMMON)
$(eval $(call flow_inputs,eco_fix,$(FLOW_ECO_FIX_INPUTS)))

# the check after the route of the changed nets (flow/eco_check.tcl): its margin around each routed net's wires,
# in um, and the number of routes of the nets at its markers, after which markers left are reported and the
# stage ends; later rounds moved one marker between the same nets in the eleventh pass, and obstructions at
# its markers left 15 to 29 violations that the router could not clear at an SRAM's pins in the twelfth
FLOW_ECO_CHECK_MARGIN ?= 1.0
FLOW_ECO_MEND_ROUNDS ?= 1

FLOW_ECO_FIX_ORFS = timeout $(FLOW_ECO_TIMEOUT) $(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	CORNERS="slow typical fast" TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: flow-eco-fix
flow-eco-fix: $(FLOW_BUILD)/eco.odb

# the result replaces ORFS's routed database and constraints, so that the final stage continues from it
ifneq ($(FLOW_ECO),0)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco_routed.odb $(FLOW_BUILD)/eco_fix.inputs
	rm -f $@ $(FLOW_BUILD)/eco.sdc $(FLOW_BUILD)/eco_named.odb $(FLOW_BUILD)/eco_named.spef \
		$(FLOW_BUILD)/eco_fix_flow.odb $(FLOW_BUILD)/eco_fix_flow.spef $(FLOW_BUILD)/eco_fix_shift.odb
	$(FLOW_ECO_FIX_ORFS) \
		SLRX_ECO_DB=$(abspath $<) SLRX_ECO_NAMED_DB=$(abspath $(FLOW_BUILD)/eco_named.odb) \
		SLRX_ECO_SPEF=$(abspath $(FLOW_BUILD)/eco_named.spef) RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_named_extract run
	$(FLOW_ECO_FIX_ORFS) SLRX_MODE=flow \
		SLRX_ECO_DB=$(abspath $(FLOW_BUILD)/eco_named.odb) SLRX_ECO_SPEF=$(abspath $(FLOW_BUILD)/eco_named.spef) \
		SLRX_ECO_RESULT=$(abspath $(FLOW_BUILD)/eco_fix_flow.odb) RUN_SCRIPT=$(abspath flow/eco_fix.tcl) RUN_LOG_NAME_STEM=eco_fix_flow run
	$(FLOW_ECO_FIX_ORFS) \
		SLRX_ECO_DB=$(abspath $(FLOW_BUILD)/eco_fix_flow.odb) SLRX_ECO_SPEF=$(abspath $(FLOW_BUILD)/eco_fix_flow.spef) \
		RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=eco_fix_extract run
	$(FLOW_ECO_FIX_ORFS) SLRX_MODE=shift SLRX_ECO_FIX_SWAPS=0 SLRX_ECO_FIX_SCAN_ONLY=1 SLRX_ECO_FIX_PREFIX=eco_fix_shift \
		SLRX_ECO_DB=$(abspath $(FLOW_BUILD)/eco_fix_flow.odb) SLRX_ECO_SPEF=$(abspath $(FLOW_BUILD)/eco_fix_flow.spef) \
		SLRX_ECO_RESULT=$(abspath $(FLOW_BUILD)/eco_fix_shift.odb) RUN_SCRIPT=$(abspath flow/eco_fix.tcl) RUN_LOG_NAME_STEM=eco_fix_shift run
	rm -f $(FLOW_BUILD)/eco_route_*.odb $(FLOW_BUILD)/eco_route_*.sdc $(FLOW_BUILD)/eco_route.nets $(FLOW_BUILD)/eco_release_*.nets
	$(FLOW_ECO_FIX_ORFS) SLRX_MODE=flow \
		SLRX_ECO_DB=$(abspath $(FLOW_BUILD)/eco_fix_shift.odb) SLRX_ECO_ROUTED_NETS=$(abspath $(FLOW_BUILD)/eco_route.nets) \
		SLRX_ECO_RESULT=$(abspath $(FLOW_BUILD)/eco_route_0.odb) RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route run
	round=0; while :; do \
		next=$$((round + 1)); \
		$(FLOW_ECO_FIX_ORFS) SLRX_ECO_DB=$(abspath $(FLOW_BUILD))/eco_route_$$round.odb \
			SLRX_ECO_ROUTED_NETS=$(abspath $(FLOW_BUILD)/eco_route.nets) SLRX_ECO_CHECK_MARGIN=$(FLOW_ECO_CHECK_MARGIN) \
			SLRX_ECO_RELEASE=$(abspath $(FLOW_BUILD))/eco_release_$$next.nets SLRX_ECO_CHECK_STEM=eco_check_$$next \
			SLRX_ECO_CHECK_LAST=$$((round == $(FLOW_ECO_MEND_ROUNDS))) \
			RUN_SCRIPT=$(abspath flow/eco_check.tcl) RUN_LOG_NAME_STEM=eco_check_$$next run || exit 1; \
		test -f $(FLOW_BUILD)/eco_release_$$next.nets || exit 1; \
		if [ -z "$$(tr -d '[:space:]' < $(FLOW_BUILD)/eco_release_$$next.nets)" ]; then break; fi; \
		if [ $$round -eq $(FLOW_ECO_MEND_ROUNDS) ]; then break; fi; \
		$(FLOW_ECO_FIX_ORFS) SLRX_MODE=flow SLRX_ECO_DB=$(abspath $(FLOW_BUILD))/eco_route_$$round.odb \
			SLRX_ECO_ROUTED_NETS=$(abspath $(FLOW_BUILD)/eco_route.nets) SLRX_ECO_RELEASE=$(abspath $(FLOW_BUILD))/eco_release_$$next.nets \
			SLRX_ECO_RESULT=$(abspath $(FLOW_BUILD))/eco_route_$$next.odb RUN_SCRIPT=$(abspath flow/eco_route.tcl) \
			RUN_LOG_NAME_STEM=eco_route_$$next run || exit 1; \
		round=$$next; \
	done; \
	cp $(FLOW_BUILD)/eco_route_$$round.odb $@ && cp $(FLOW_BUILD)/eco_route_$$round.sdc $(FLOW_BUILD)/eco.sdc
	test -s $@ && test -s $(FLOW_BUILD)/eco.sdc
	cp $@ $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/eco.sdc $(FLOW_RESULTS)/5_route.sdc
endif
