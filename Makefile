PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

DESIGN_JSON = design.json
design_value = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')

RTL = $(call design_value,["files"])
BENCH_TOP = $(call design_value,["bench"]["top"])
BENCH_FILES = $(call design_value,["bench"]["files"])
CLOCK_PERIOD = $(call design_value,["clocks"][0]["period_ns"])
MODELS = $(wildcard tb/models/*.sv)
# bound into the control unit, so that make bench also counts decode results taken in the cycle of a configuration take
TAKE_PROBE = tb/slrx_tb_take_probe.sv

.PHONY: all lint bench check-design check-function check-early ci clean
all: lint bench

lint:
	$(VERILATOR) --lint-only -Wall --top-module slrx rtl/slrx.vlt $(RTL) -y tb/models +libext+.sv

# bench outside sign-off, with the project's own sram and clock gate models
BENCH_DIR = build/bench
BENCH_BIN = $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_BIN): $(RTL) $(BENCH_FILES) $(MODELS) $(TAKE_PROBE) $(DESIGN_JSON)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
		--timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
		$(RTL) $(MODELS) $(BENCH_FILES) $(TAKE_PROBE) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_BIN): | $(BENCH_DIR)
$(BENCH_DIR):
	mkdir -p $@

# a run passes when its last line, verilator's own notes aside, is BENCH PASS and no line says BENCH FAIL
bench: $(BENCH_BIN)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' | { \
		status=0; \
		while read -r args; do \
			name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
			$(BENCH_BIN) +verilator+quiet $$args +period_ns=$(CLOCK_PERIOD) > "$(BENCH_DIR)/$$name.log" 2>&1; \
			last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' "$(BENCH_DIR)/$$name.log" | tail -n 1); \
			if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$(BENCH_DIR)/$$name.log"; then \
				echo "$$name: pass"; \
			else \
				echo "$$name: FAIL ($(BENCH_DIR)/$$name.log)"; status=1; \
			fi; \
		done; \
		exit $$status; \
	}

# the take_bad case places each result one cycle after the configuration take, so every output still matches
# and the run must fail on its count of results taken in the cycle of a take, and on nothing else
.PHONY: bench-bad
bench-bad: $(BENCH_BIN)
	@log=$(BENCH_DIR)/take_bad.log; \
	$(BENCH_BIN) +verilator+quiet +test=take_bad +period_ns=$(CLOCK_PERIOD) > $$log 2>&1; \
	status=$$?; \
	grep -e 'BENCH' -e 'configuration take' $$log; \
	if [ $$status -eq 0 ] || ! grep -q 'BENCH FAIL: 0 decode results taken in the cycle of a configuration take' $$log \
		|| ! grep -q 'BENCH FAIL: 1 failures in run take_bad' $$log; then \
		echo "bench-bad: take_bad did not fail on its take count alone, see $$log"; exit 1; \
	fi

# turnaround and workload runs at each NUM_CMAC, from a copy of the testbench that sets the parameter
# (the bench itself never overrides one), for the figures of the specification's section Sizing. At 2 and 3
# a turnaround run that fails only on its 64-cycle limit still gives its figures, and the misses are listed.
# At 1 the copy holds every format to the 84 cycles of the trial synthesis instead, and a miss fails the
# target once every figure is printed.
SIZING_DIR = build/sizing
SIZING_ONE_LIMIT = 84
.PHONY: bench-sizing
bench-sizing:
	@status=0; \
	for count in 1 2 3; do \
		folder=$(SIZING_DIR)/$$count; mkdir -p $$folder; \
		limit=64; if [ $$count = 1 ]; then limit=$(SIZING_ONE_LIMIT); fi; \
		sed -e 's/^  slrx dut (/  slrx #(.NUM_CMAC('$$count')) dut (/' \
			-e 's/TURNAROUND_LIMIT = 64;/TURNAROUND_LIMIT = '$$limit';/' tb/slrx_tb.sv > $$folder/slrx_tb.sv; \
		grep -q "NUM_CMAC($$count)" $$folder/slrx_tb.sv || { echo "bench-sizing: no dut instance in tb/slrx_tb.sv"; exit 1; }; \
		grep -q "TURNAROUND_LIMIT = $$limit;" $$folder/slrx_tb.sv || { echo "bench-sizing: no turnaround limit in tb/slrx_tb.sv"; exit 1; }; \
		$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
			--timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $$folder/obj \
			$(RTL) $(MODELS) $(filter-out tb/slrx_tb.sv,$(BENCH_FILES)) $$folder/slrx_tb.sv $(TAKE_PROBE) \
			> $$folder/build.log 2>&1 || { tail -n 20 $$folder/build.log; exit 1; }; \
		for run in turnaround workload; do \
			$$folder/obj/V$(BENCH_TOP) +verilator+quiet +test=$$run +period_ns=$(CLOCK_PERIOD) > $$folder/$$run.log 2>&1; \
			last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $$folder/$$run.log | tail -n 1); \
			other=$$(grep 'BENCH FAIL' $$folder/$$run.log | grep -v -e "^BENCH FAIL: turnaround .*, limit $$limit\$$" \
				-e '^BENCH FAIL: [0-9]* failures in run turnaround$$'); \
			if [ "$$last" = "BENCH PASS" ]; then :; \
			elif [ $$run = turnaround ] && [ -z "$$other" ] && grep -q '^FIGURE turnaround_cycles' $$folder/$$run.log; then \
				grep -h '^BENCH FAIL: turnaround' $$folder/$$run.log | sed "s/^/NUM_CMAC $$count: /"; \
				if [ $$count = 1 ]; then status=1; fi; \
			else echo "bench-sizing: NUM_CMAC $$count, $$run failed ($$folder/$$run.log)"; exit 1; fi; \
		done; \
		grep -h -e '^bench: turnaround' -e '^FIGURE' $$folder/turnaround.log $$folder/workload.log | sed "s/^/NUM_CMAC $$count: /"; \
	done; \
	if [ $$status != 0 ]; then echo "bench-sizing: FAIL, a turnaround at NUM_CMAC 1 is over $(SIZING_ONE_LIMIT) cycles"; fi; \
	exit $$status

check-design:
	signoff run signoff/slrx.toml -j $(THREADS) --only lock,design,bench --out build/signoff/design

# the bench passes, so ci also draws mutants and measures coverage
check-function:
	signoff run signoff/slrx.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

check-early: build/flow/place.odb
	signoff run signoff/slrx.toml -j $(THREADS) --early build/flow/place.odb --out build/signoff/early

ci: lint check-function

clean:
	rm -rf build/bench build/signoff

# every result from a clean checkout: the flow to GDS, the hand-off views, the whole sign-off run and the project's own checks
# (SIGNOFF_ARGS=--record records the figures in runs/signoff.csv; SIGNOFF_ARGS=--release runs the release bars against them)
SIGNOFF_ARGS ?=
# signoff run takes --release and --record only in runs of their own (a release compares its figures with the
# record), and it stops at once on the pair, so the pair is refused here, before the flow runs
ifneq ($(filter --release,$(SIGNOFF_ARGS)),)
ifneq ($(filter --record,$(SIGNOFF_ARGS)),)
$(error SIGNOFF_ARGS holds both --release and --record: signoff run takes them only in runs of their own)
endif
endif
# an own check that misses is open when signoff/pending lists its key, and fails the target otherwise
OWN_CHECKS = scan_flush:scan-sim reset_unknowns:reset-sim regfile_ports:regfile-report targets:targets-check views:views-check
.PHONY: signoff own-checks
signoff: flow-gds flow-abstract views
	@status=0; \
	signoff run signoff/slrx.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for entry in $(OWN_CHECKS); do \
		key=$${entry%%:*}; target=$${entry#*:}; \
		if $(MAKE) --no-print-directory $$target; then \
			echo "$$key: pass"; \
		elif grep -q "^$$key " signoff/pending 2>/dev/null; then \
			echo "$$key: open, listed in signoff/pending"; \
		else \
			echo "$$key: FAIL"; status=1; \
		fi; \
	done; \
	exit $$status

-include flow/flow.mk
-include scripts/gates.mk
-include scripts/targets.mk

# the flow runs in ci up to global placement, when its rules are present
ifneq ($(wildcard flow/flow.mk),)
ci: flow-check check-early
endif
