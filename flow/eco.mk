FLOW_ECO_TIMEOUT ?= 5h

$(eval $(call flow_inputs,eco,flow/eco.tcl $(FLOW_COMMON)))

.PHONY: flow-eco
flow-eco: $(FLOW_BUILD)/eco.odb

# timing repair on the routed database, whose result also replaces ORFS's routed database and its
# constraints so that the final stage continues from it
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.inputs
	rm -f $@ $(FLOW_BUILD)/eco.sdc
	timeout $(FLOW_ECO_TIMEOUT) $(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		SLRX_ECO_DB=$(abspath $<) SLRX_ECO_RESULT=$(abspath $@) \
		RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco run
	test -s $@ && test -s $(FLOW_BUILD)/eco.sdc
	cp $@ $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/eco.sdc $(FLOW_RESULTS)/5_route.sdc
