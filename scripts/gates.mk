FLOW_HOME ?= /opt/orfs/flow
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
YOSYS ?= yosys
TCLSH ?= tclsh
THREADS ?= 4

GATES_DIR ?= build/gates
GATES_NETLIST ?= build/flow/results/asap7/slrx/base/6_final.v
GATES_CHAINS ?= build/flow/results/asap7/slrx/base/scan_chains.txt

# functional cell models from the slow corner liberty of the three threshold voltages in the flow
GATES_LIBERTY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATES_LIBERTY = $(foreach vt,LVT SLVT RVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(GATES_LIBERTY_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
GATES_MODELS = $(GATES_DIR)/cells.v

$(GATES_MODELS): tests/scan/cell_models.tcl
	@mkdir -p $(@D)
	@test $(words $(GATES_LIBERTY)) -eq 15 || { echo "found $(words $(GATES_LIBERTY)) of 15 liberty files in $(GATES_LIBERTY_DIR)"; exit 1; }
	GATES_LIBERTY="$(GATES_LIBERTY)" GATES_MODELS=$@ $(YOSYS) -q -c tests/scan/cell_models.tcl

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

# scan flush: verilator, because icarus needs about 13 minutes for the shift
SCAN_BENCH = tests/scan/scan_flush_tb.sv
SCAN_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
SCAN_BAD_CHAIN ?= 6
SCAN_BAD_POSITION ?= 200
SCAN_BAD_DIR = $(GATES_DIR)/scan-bad-$(SCAN_BAD_CHAIN)-$(SCAN_BAD_POSITION)

# the C++ of a flat netlist builds at -O0 in a third of the time, and the shift still runs in a second
define scan_binary
	@mkdir -p $(@D)
	$(VERILATOR) --binary -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module scan_flush_tb -Mdir $(@D) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		$(GATES_MODELS) $(SCAN_MODELS) $< $(SCAN_BENCH) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }
endef

# chain lengths for the bench, after a check that the listing holds chains 0 to 15 in order
$(GATES_DIR)/scan/lengths.hex: $(GATES_CHAINS)
	@mkdir -p $(@D)
	awk 'NF != $$2 + 2 || $$1 != NR - 1 || $$2 < 1 { print FILENAME ": line " NR " is not a chain"; bad = 1; exit } \
		{ printf "%x\n", $$2 } END { if (!bad && NR != 16) print FILENAME ": " NR " chains, not 16"; exit bad || NR != 16 }' $< > $@.tmp \
		|| { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(GATES_DIR)/scan/obj/Vscan_flush_tb: $(GATES_NETLIST) $(GATES_MODELS) $(SCAN_BENCH) $(SCAN_MODELS)
	$(scan_binary)

scan-sim: $(GATES_DIR)/scan/obj/Vscan_flush_tb $(GATES_DIR)/scan/lengths.hex
	@$< +verilator+quiet +lengths=$(GATES_DIR)/scan/lengths.hex > $(GATES_DIR)/scan/scan.log 2>&1; \
		status=$$?; \
		grep -e '^chain' -e '^SCAN' $(GATES_DIR)/scan/scan.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(GATES_DIR)/scan/scan.log; then \
			echo "scan-sim: failed, see $(GATES_DIR)/scan/scan.log"; exit 1; \
		fi

$(SCAN_BAD_DIR)/6_final.v: $(GATES_NETLIST) $(GATES_CHAINS) tests/cases/scan/swap_scan_inputs.tcl
	@mkdir -p $(@D)
	$(TCLSH) tests/cases/scan/swap_scan_inputs.tcl $(GATES_NETLIST) $(GATES_CHAINS) $(SCAN_BAD_CHAIN) $(SCAN_BAD_POSITION) $@

$(SCAN_BAD_DIR)/obj/Vscan_flush_tb: $(SCAN_BAD_DIR)/6_final.v $(GATES_MODELS) $(SCAN_BENCH) $(SCAN_MODELS)
	$(scan_binary)

# the damaged chain must fail, and only that one
scan-sim-bad: $(SCAN_BAD_DIR)/obj/Vscan_flush_tb $(GATES_DIR)/scan/lengths.hex
	@$< +verilator+quiet +lengths=$(GATES_DIR)/scan/lengths.hex > $(SCAN_BAD_DIR)/scan.log 2>&1; \
		status=$$?; \
		grep -e 'FAIL' $(SCAN_BAD_DIR)/scan.log; \
		failing=$$(grep -c '^chain.*FAIL' $(SCAN_BAD_DIR)/scan.log); \
		if [ $$status -eq 0 ] || [ "$$failing" -ne 1 ] || ! grep -q "^chain *$(SCAN_BAD_CHAIN) .*FAIL" $(SCAN_BAD_DIR)/scan.log; then \
			echo "scan-sim-bad: chain $(SCAN_BAD_CHAIN) was not reported alone, see $(SCAN_BAD_DIR)/scan.log"; exit 1; \
		fi

# four-state reset: icarus, with sram models that turn unknown controls into unknown words
RESET_BENCH = tests/reset/reset_state_tb.sv
RESET_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv tests/reset/four_state_sram.sv
RESET_BAD_PORT ?= rec_tvalid
RESET_BAD_DIR = $(GATES_DIR)/reset-bad-$(RESET_BAD_PORT)

define reset_binary
	@mkdir -p $(@D)
	$(IVERILOG) -g2012 -s reset_state_tb -o $@ $(GATES_MODELS) $(RESET_MODELS) $< $(RESET_BENCH) > $(@D)/build.log 2>&1 \
		|| { tail -n 20 $(@D)/build.log; exit 1; }
endef

$(GATES_DIR)/reset/reset.vvp: $(GATES_NETLIST) $(GATES_MODELS) $(RESET_BENCH) $(RESET_MODELS)
	$(reset_binary)

reset-sim: $(GATES_DIR)/reset/reset.vvp
	@$(VVP) -n $< > $(GATES_DIR)/reset/reset.log 2>&1; \
		status=$$?; \
		grep -e '^resets' -e 'samples' -e '^RESET' $(GATES_DIR)/reset/reset.log; \
		if [ $$status -ne 0 ] || ! grep -q '^RESET PASS' $(GATES_DIR)/reset/reset.log; then \
			echo "reset-sim: failed, see $(GATES_DIR)/reset/reset.log"; exit 1; \
		fi

$(RESET_BAD_DIR)/6_final.v: $(GATES_NETLIST) $(GATES_MODELS) tests/cases/reset/untie_reset.tcl
	@mkdir -p $(@D)
	$(TCLSH) tests/cases/reset/untie_reset.tcl $(GATES_NETLIST) $(GATES_MODELS) $(RESET_BAD_PORT) $@

$(RESET_BAD_DIR)/reset.vvp: $(RESET_BAD_DIR)/6_final.v $(GATES_MODELS) $(RESET_BENCH) $(RESET_MODELS)
	$(reset_binary)

# the port behind the damaged flip-flop must be reported unknown
reset-sim-bad: $(RESET_BAD_DIR)/reset.vvp
	@$(VVP) -n $< > $(RESET_BAD_DIR)/reset.log 2>&1; \
		status=$$?; \
		grep 'FAIL' $(RESET_BAD_DIR)/reset.log; \
		if [ $$status -eq 0 ] || ! grep -q "^$(RESET_BAD_PORT) .*FAIL" $(RESET_BAD_DIR)/reset.log; then \
			echo "reset-sim-bad: $(RESET_BAD_PORT) was not reported unknown, see $(RESET_BAD_DIR)/reset.log"; exit 1; \
		fi
