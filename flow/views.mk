VIEWS_DIR ?= build/views
VIEWS_DB ?= $(FLOW_BUILD)/final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_LEF ?= $(FLOW_RESULTS)/slrx.lef
VIEWS_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# placement estimates the wires of a database that is not routed yet, and writes no spef
VIEWS_PARASITICS ?= spef
# 0 keeps the clocks ideal, for a database without a clock tree
VIEWS_CLOCK_TREE ?= 1

VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_SPEF = $(if $(filter spef,$(VIEWS_PARASITICS)),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/slrx_$(corner).spef))
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/slrx_$(mode).sdc)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/slrx_$(corner).lib)
VIEWS_NETLIST = $(VIEWS_DIR)/slrx.v $(VIEWS_DIR)/slrx_supply.v
VIEWS_LAYOUT = $(VIEWS_DIR)/slrx.gds $(VIEWS_DIR)/slrx.lef
VIEWS_MODEL_SDC = $(VIEWS_DIR)/work/slrx_func_model.sdc

VIEWS_ENV = SLRX_PLATFORM_DIR=$(VIEWS_PLATFORM_DIR) \
	SLRX_VIEWS_DB=$(VIEWS_DB) \
	SLRX_VIEWS_DIR=$(VIEWS_DIR) \
	SLRX_VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	SLRX_VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# a log for each step, and its tail when the step fails
define views_run
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	$(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
endef

$(eval $(call flow_inputs,views_spef,flow/views_spef.tcl flow/views_load.tcl))
$(eval $(call flow_inputs,views_sdc,flow/views_sdc.tcl flow/views_model_sdc.tcl flow/views_load.tcl constraints/slrx.sdc))
$(eval $(call flow_inputs,views_liberty,flow/views_liberty.tcl flow/views_load.tcl))
$(eval $(call flow_inputs,views_netlist,flow/views_netlist.tcl flow/views_load.tcl))

.PHONY: views views-timing views-check views-bad
views: $(VIEWS_LAYOUT) views-timing
views-timing: $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)

# layout and abstract as the flow wrote them
$(VIEWS_DIR)/slrx.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/slrx.lef: $(VIEWS_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_NETLIST) &: $(VIEWS_DB) $(FLOW_BUILD)/views_netlist.inputs
	$(call views_run,$(VIEWS_ENV) SLRX_VIEWS_OUT=$(VIEWS_DIR)/slrx.v SLRX_VIEWS_SUPPLY_OUT=$(VIEWS_DIR)/slrx_supply.v \
		$(VIEWS_OPENROAD) flow/views_netlist.tcl,netlist)

# sign-off extracts the SS, TT and FF corners, each from the platform's one set of rules
$(VIEWS_DIR)/slrx_%.spef: $(VIEWS_DB) $(FLOW_BUILD)/views_spef.inputs
	$(call views_run,$(VIEWS_ENV) SLRX_VIEWS_CORNER=$* SLRX_VIEWS_RCX_RULES=$(VIEWS_PLATFORM_DIR)/rcx_patterns.rules SLRX_VIEWS_OUT=$@ \
		$(VIEWS_OPENROAD) flow/views_spef.tcl,spef_$*)

$(VIEWS_DIR)/slrx_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(FLOW_BUILD)/views_sdc.inputs
	$(call views_run,$(VIEWS_ENV) SLRX_VIEWS_MODE=$* SLRX_VIEWS_OUT=$@ \
		$(VIEWS_OPENROAD) flow/views_sdc.tcl,sdc_$*)

$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/slrx_func.sdc flow/views_model_sdc.tcl
	$(call views_run,tclsh flow/views_model_sdc.tcl $< $@,model_sdc)

# each corner in a session of its own
$(VIEWS_DIR)/slrx_%.lib: $(VIEWS_DB) $(VIEWS_MODEL_SDC) $(if $(VIEWS_SPEF),$(VIEWS_DIR)/slrx_%.spef) $(FLOW_BUILD)/views_liberty.inputs
	$(call views_run,$(VIEWS_ENV) SLRX_VIEWS_CORNER=$* SLRX_VIEWS_SDC=$(VIEWS_MODEL_SDC) SLRX_VIEWS_OUT=$@ \
		$(VIEWS_OPENROAD) flow/views_liberty.tcl,liberty_$*)

# abstract and timing models against the block's plan
VIEWS_CHECK = SLRX_PLATFORM_DIR=$(VIEWS_PLATFORM_DIR) openroad -no_init -no_splash -threads 1 -exit scripts/check_views.tcl
views-check: $(VIEWS_DIR)/slrx.lef $(VIEWS_LIBERTY)
	SLRX_VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_CHECK)

# each case damages a copy of the lef and the liberty files, and the check must fail with 1 on the item that
# begins the case's name
VIEWS_BAD_CASES = $(wildcard tests/cases/views/*.tcl)
views-bad: $(VIEWS_DIR)/slrx.lef $(VIEWS_LIBERTY) $(VIEWS_MODEL_SDC)
	@for case in $(VIEWS_BAD_CASES); do \
		name=$$(basename $$case .tcl); \
		item=$${name%%_*}; \
		bad=$(VIEWS_DIR)/bad/$$name; \
		log=$$bad/check.log; \
		rm -rf $$bad; mkdir -p $$bad; \
		cp $(VIEWS_DIR)/slrx.lef $(VIEWS_LIBERTY) $$bad; \
		$(VIEWS_ENV) SLRX_VIEWS_SDC=$(VIEWS_MODEL_SDC) SLRX_BAD_DIR=$$bad $(VIEWS_OPENROAD) $$case > $$log 2>&1 \
			|| { echo "$$name: could not build the bad case ($$log)"; exit 1; }; \
		SLRX_VIEWS_DIR=$$bad $(VIEWS_CHECK) >> $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$item:" $$log; then \
			echo "$$name: the check gave $$status, not 1 with a failed $$item item ($$log)"; exit 1; \
		fi; \
		grep '^FAIL' $$log | sed "s/^/$$name: /"; \
	done

# pin and scan chain tables of the integration notes
VIEWS_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
.PHONY: integration-tables
integration-tables: $(VIEWS_DB) $(VIEWS_CHAINS)
	$(call views_run,$(VIEWS_ENV) SLRX_TABLES_CHAINS=$(VIEWS_CHAINS) SLRX_TABLES_OUT=$(VIEWS_DIR)/integration_tables.rst \
		$(VIEWS_OPENROAD) scripts/integration_tables.tcl,integration_tables)
	@echo "tables in $(VIEWS_DIR)/integration_tables.rst"
