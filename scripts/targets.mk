FLOW_HOME ?= /opt/orfs/flow
TARGETS_DIR ?= build/targets
TARGETS_DB ?= build/flow/final.odb
TARGETS_SPEF ?= build/flow/results/asap7/slrx/base/6_final.spef
# placement before routing and 0 before the clock tree, which the report states in its first line
TARGETS_PARASITICS ?= spef
TARGETS_CLOCK_TREE ?= 1
TARGETS_THREADS ?= 4
TARGETS_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TARGETS_TIMING = SLRX_TARGETS_DB=$(TARGETS_DB) \
	SLRX_TARGETS_SPEF=$(TARGETS_SPEF) \
	SLRX_TARGETS_PARASITICS=$(TARGETS_PARASITICS) \
	SLRX_TARGETS_CLOCK_TREE=$(TARGETS_CLOCK_TREE) \
	SLRX_PLATFORM_DIR=$(TARGETS_PLATFORM_DIR)
TARGETS_OPENROAD = openroad -no_init -no_splash -threads $(TARGETS_THREADS) -exit

.PHONY: regfile-report targets-check targets-bad
regfile-report:
	$(TARGETS_TIMING) SLRX_TARGETS_REPORT=$(TARGETS_DIR)/regfile_ports.rpt \
		$(TARGETS_OPENROAD) scripts/report_regfile_ports.tcl

targets-check:
	SLRX_TARGETS_DB=$(TARGETS_DB) SLRX_TARGETS_REPORT=$(TARGETS_DIR)/targets.rpt \
		$(TARGETS_OPENROAD) scripts/check_targets.tcl

# a case must fail its check with 1 and name the item that it breaks, and a spef case must stop the report with 2
TARGETS_BAD_TIMING = $(wildcard tests/cases/targets/regfile_*.tcl)
TARGETS_BAD_SPEF = $(wildcard tests/cases/targets/spef_*.tcl)
TARGETS_BAD_DB = $(filter-out $(TARGETS_BAD_TIMING) $(TARGETS_BAD_SPEF),$(wildcard tests/cases/targets/*.tcl))
targets-bad:
	@mkdir -p $(TARGETS_DIR)/bad
	@for case in $(TARGETS_BAD_TIMING); do \
		name=$$(basename $$case .tcl); \
		log=$(TARGETS_DIR)/bad/$$name.log; \
		$(TARGETS_TIMING) SLRX_TARGETS_EXTRA=$$case SLRX_TARGETS_REPORT=$(TARGETS_DIR)/bad/$$name.rpt \
			$(TARGETS_OPENROAD) scripts/report_regfile_ports.tcl > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q '^regfile report: FAIL' $$log; then \
			echo "$$name: the report gave $$status, not 1 with a failed port ($$log)"; exit 1; \
		fi; \
		grep '^regfile report' $$log | sed "s/^/$$name: /"; \
	done
	@for case in $(TARGETS_BAD_DB); do \
		name=$$(basename $$case .tcl); \
		item=$${name%%_*}; \
		log=$(TARGETS_DIR)/bad/$$name.log; \
		damaged=$(TARGETS_DIR)/bad/$$name.odb; \
		SLRX_TARGETS_DB=$(TARGETS_DB) SLRX_DAMAGED_DB=$$damaged $(TARGETS_OPENROAD) $$case > $$log 2>&1 \
			|| { echo "$$name: could not build the bad case ($$log)"; exit 1; }; \
		SLRX_TARGETS_DB=$$damaged SLRX_TARGETS_REPORT=$(TARGETS_DIR)/bad/$$name.rpt \
			$(TARGETS_OPENROAD) scripts/check_targets.tcl >> $$log 2>&1; \
		status=$$?; \
		rm -f $$damaged; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$item:" $$log; then \
			echo "$$name: the check gave $$status, not 1 with a failed $$item item ($$log)"; exit 1; \
		fi; \
		grep '^FAIL' $$log | sed "s/^/$$name: /"; \
	done
	@for case in $(TARGETS_BAD_SPEF); do \
		name=$$(basename $$case .tcl); \
		if [ "$(TARGETS_PARASITICS)" != spef ]; then \
			echo "$$name: not run, it needs extracted parasitics (TARGETS_PARASITICS=spef)"; exit 1; \
		fi; \
		log=$(TARGETS_DIR)/bad/$$name.log; \
		damaged=$(TARGETS_DIR)/bad/$$name.spef; \
		SLRX_TARGETS_SPEF=$(TARGETS_SPEF) SLRX_DAMAGED_SPEF=$$damaged tclsh $$case > $$log 2>&1 \
			|| { echo "$$name: could not build the bad case ($$log)"; exit 1; }; \
		$(TARGETS_TIMING) SLRX_TARGETS_SPEF=$$damaged SLRX_TARGETS_REPORT=$(TARGETS_DIR)/bad/$$name.rpt \
			$(TARGETS_OPENROAD) scripts/report_regfile_ports.tcl >> $$log 2>&1; \
		status=$$?; \
		rm -f $$damaged; \
		if [ $$status -ne 2 ] || ! grep -q 'without parasitics' $$log; then \
			echo "$$name: the report gave $$status, not 2 for a net without parasitics ($$log)"; exit 1; \
		fi; \
		grep '^FAIL' $$log | sed "s/^/$$name: /"; \
	done

# clock arrival of each port register against the mean, a diagnostic report for the port skew item
.PHONY: clock-arrivals
clock-arrivals:
	@mkdir -p $(TARGETS_DIR)
	$(TARGETS_TIMING) SLRX_TARGETS_REPORT=$(TARGETS_DIR)/clock_arrivals.rpt \
		$(TARGETS_OPENROAD) scripts/report_clock_arrivals.tcl
