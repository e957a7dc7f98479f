# synthesis settings: the synthesis stage reruns only when these, the rtl or its file list change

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

