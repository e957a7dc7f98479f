# Lowland-SLRX

Lowland-SLRX is the sidelink slot receiver of a V2X modem, built as one flat
ASAP7 hard macro at 1.0 GHz. It writes the FFT's samples to a resource grid,
estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two layers
with MMSE weights, and sends max-log LLRs for QPSK to 256QAM to the decoder.
It also demodulates the PSCCH, detects PSFCH sequences and logs RSSI, RSRP
and PSFCH records. The RTL is SystemVerilog, and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

![placed layout](runs/place.png)

The block is not signed off. The design has been built through placement,
and no routed database, GDS or whole sign-off run exists yet.

## Targets and results

Figures come from the runs named in the last column, on the commit that the
section Status names.

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 11 runs | 11 pass | `make check-function` |
| coverage (lines, branches) | 90% | pass | `make check-function` |
| mutants | 26 of 30, 14 of 20 | pass | `make check-function` |
| symbol cycles, full-band two-layer symbol | 3,500 | 3,024 | bench run `test=workload` |
| turnaround cycles | 64 | 77, open | bench run `test=turnaround` |
| placed cells | about 50,000 (estimate) | see Status | `make flow-place` |
| worst setup slack at SS after placement | -50 ps before freeze | see Status | `make flow-place` |
| utilization | 52% | see Status | `make flow-check` |
| SLVT share of cells | 25% | not measured yet | |
| static IR drop | 3% a rail | not run | |
| register file read slack per port at SS | positive | unit level only | equalizer unit timing |
| setup and hold in func and shift, SS and FF | no violation | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

- Closed: specification, interface specification, design review table,
  reference model, full RTL at NUM_CMAC = 2, the self-checking testbench
  with eleven runs, coverage and mutants.
- Open: turnaround (77 cycles against 64), the placed design on the designed
  floorplan, clock tree, routing, GDS and the whole sign-off run, scan chain
  flush simulation and the four-state reset simulation, the project's own
  target scripts (SLVT share, register file per-port report, port skew).
- The cell count is about 1.9 times the plan's estimate (runs/trial_synthesis.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/gen/` with the generators of the equalizer program and the Gold jump-ahead tables |
| `tb/` | the top-level testbench and the project's own SRAM and clock-gate models |
| `model/` | the bit-exact reference model, the channel simulator and the case generator |
| `tests/cases/` | generated bench cases, and bad inputs for the floorplan check |
| `constraints/` | the SDC, read in mode func or shift |
| `flow/` | ORFS configuration and the floorplan, power grid, pin, scan and repair hooks |
| `scripts/` | the floorplan and scan plan check |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface specification, design review, verification plan, flow notes, program listing |
| `runs/` | run records and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, Python 3 with NumPy and the ASAP7 kit of the flow.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lint, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | the testbench outside sign-off, every run |
| `make lint` | Verilator lint of the RTL |
| `make flow-synth`, `flow-floorplan`, `flow-place` | the flow stage by stage, each database in `build/flow` |
| `python3 model/gen_cases.py` | regenerates `tests/cases` |
| `python3 model/check_decisions.py` | the model's decision check against transmitted bits |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
