# Lowland-SLRX

Lowland-SLRX is the sidelink slot receiver of a V2X modem, built as one flat
ASAP7 hard macro at 1.0 GHz. It writes the FFT's samples to a resource grid,
estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two layers
with MMSE weights, and sends max-log LLRs for QPSK to 256QAM to the decoder.
It also demodulates the PSCCH, detects PSFCH sequences and logs RSSI, RSRP
and PSFCH records. The RTL is SystemVerilog, and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/layout.png)

The block is not signed off. The RTL is frozen at commit ``5be8a30``
(specification, section Floorplan, RTL freeze). Its first full pass has been
built to a routed database with no routing violation, a GDS and a LEF on the
128 x 512 um outline, and one whole `signoff run signoff/slrx.toml` has run
on it (SIGNOFF FAIL, 22 checks passed). Its misses stand in
`signoff/pending`. The picture is the routed layout of the first full pass,
without the supply straps.

## Targets and results

Function figures come from the runs of commit ``0cde21b`` (`make bench` and
`signoff run --only design,bench`, `--only coverage` and `--only mutants`).
Layout figures come from the first full pass (run record
`runs/full_01.rst`), built with the flow scripts of commit ``32411f3``, and
from the whole sign-off run on it, recorded in `runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass | sign-off bench |
| gate-level simulation, synthesized and final netlists | every run | pass | sign-off gatesim |
| line and branch coverage | 90% | 99.24%, 97.80% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | pass (survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | sign-off goals |
| turnaround, decode result to first LLR | 64 cycles | 60 | sign-off goals |
| equivalence with the synthesized netlist and the RTL | proved | pass | sign-off equiv, rtl |
| outline | 4:1, long axis north-south | 128 x 512 um | `make targets-check` |
| utilization | 52% | 54.1% (miss), 53.1% after placement | `make targets-check`, sign-off placement |
| placed cells | about 50,000 (estimate) | 107,806, taps aside | sign-off placement |
| SLVT share of cells | 25% | 0.58% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | -53.2 ps, 90 endpoints (miss) | sign-off slack |
| hold at SS, TT and FF, func | no violation | -21.1 ps at FF, 448 endpoints (miss) | sign-off slack |
| setup and hold in shift | no violation | -515 ps setup at SS on reset bypass paths (miss) | sign-off slack |
| register file read slack per port at SS | positive | 6 ports pass, port 1 -53.2 ps (miss) | `make regfile-report` |
| port-register skew, clock latency | 5% of the period | 39 ps skew, 511 ps latency | sign-off clocks |
| clock pin slew at TT | 60 ps | 214 ps on 49 pins (miss) | sign-off clocks |
| slew and capacitance | Liberty limits | 96 pins over (miss) | sign-off electrical |
| static IR drop | 3% a rail | 0.93% (6.5 mV) | sign-off ir |
| DRC | no class beyond a stock block's | M6.W.2 and V7.M7.EN.1 on the power grid (miss) | sign-off drc |
| LVS, routing, grid, macros | clean | pass | sign-off lvs, routing, grid, macros |
| crossings and structure | every item listed | pass after two configuration fixes | `signoff run --only structure,crossings` |
| scan chains flushed | 16 | 16 pass on the final netlist | `make scan-sim` |
| control outputs known after reset, four-state | 6 | 6 on the final netlist | `make reset-sim` |

## Status

- Closed: specification, interface specification, design review table,
  reference model and its decision check, the frozen RTL at NUM_CMAC = 2, the
  self-checking testbench with twelve runs, coverage, mutants, CI, the
  floorplan and its check, scan insertion with 16 chains and lockup latches,
  clock tree, routing without violations, GDS and LEF, one whole sign-off
  run, equivalence, gate-level simulation, LVS and drop, the scan flush and
  four-state reset simulations, the register file's per-port report and the
  SLVT, utilization and outline check.
- Open (each in `signoff/pending` with its figure): setup at SS on the
  register file's read port 1 (-53.2 ps), which is clock skew between two
  gated branches of the tree; hold at FF behind a long clock wire of the
  estimator's word clock gate (-21.1 ps, 448 endpoints), which also breaks
  the clock slew limit; port hold on scan inputs with no buffer; shift-mode
  setup through the reset bypass; one unbuffered NAND2x1 with 58 loads; two
  DRC rules on the power grid's via stacks; the utilization of 54.1%,
  against 52%, which a 129.2 x 516.9 um die would give at the placed area.
- The whole sign-off run ended SIGNOFF FAIL, because the DRC misses were not
  yet listed and the structure and crossings items of the configuration were
  not yet fixed. Both have been mended since, and only structure and
  crossings have run again.
- Detailed routing took 2 h 58 min with 8 threads and 40 GB, most of it on
  M2, where the global route put 24% of its demand against 8% on M4.
- The block has about twice the cells of the plan's estimate of 50,000, for
  the reasons in `runs/trial_synthesis.rst`. NUM_CMAC = 1 would come nearer
  the estimate but measured a turnaround of 84 cycles, over the limit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/gen/` with the generators of the equalizer program and the Gold jump-ahead tables |
| `tb/` | the top-level testbench and the project's own SRAM and clock-gate models |
| `model/` | the bit-exact reference model, the channel simulator and the case generator |
| `tests/cases/` | generated bench cases, and bad inputs for the floorplan check, the target reports and the gate-level simulations |
| `tests/scan/`, `tests/reset/` | the scan flush and four-state reset simulations and their cell-model generator |
| `constraints/` | the SDC, read in mode func, shift or flow |
| `flow/` | ORFS settings by stage and the floorplan, power grid, pin, scan, clock tree, repair, ECO, final and view scripts |
| `scripts/` | the floorplan check, the target reports and their make fragments |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface specification, integration notes, design review, verification plan, flow notes, program listing |
| `runs/` | run records, the sign-off record and the layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`) and KLayout,
Verilator, Icarus Verilog, `xvfb-run` for the pictures, Python 3 with NumPy
and the ASAP7 kit of the flow.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lint, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database, about 30 minutes |
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF, the hand-off views, the whole `signoff run signoff/slrx.toml`, then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; about four and a half hours |
| `make bench` | the testbench outside sign-off, every run |
| `make lint` | Verilator lint of the RTL |
| `make flow-synth`, `flow-floorplan`, `flow-global`, `flow-place`, `flow-cts`, `flow-route`, `flow-final`, `flow-gds`, `flow-abstract` | the flow stage by stage, each database in `build/flow`; a stage reruns when the content of its inputs changes |
| `make flow-eco` | timing and slew repair on the routed database with a new global and detailed route, written to `build/flow/eco.odb`; run by hand, not yet on this design |
| `make views`, `make views-check`, `make views-bad` | the hand-off views in `build/views` (GDS, LEF, Liberty for SS, TT and FF each from its own session, netlists with and without supply pins, SPEF, SDC of each mode), their check, and its failures on the bad cases |
| `make integration-tables` | the pin, scan chain and supply tables of `doc/integration.rst` |
| `make flow-unit-image` | the placement picture coloured by unit and its table, `build/flow/place_units.png` and `.txt` |
| `make flow-check`, `make flow-check-bad` | the floorplan and scan plan check, and its failures on the bad cases |
| `make scan-sim`, `make scan-sim-bad` | the scan flush of every chain on the final netlist, and its failure on a broken chain |
| `make reset-sim`, `make reset-sim-bad` | the four-state reset simulation in Icarus, and its failure on a flip-flop without reset |
| `make regfile-report` | the register file's worst setup slack for each read port at SS on the routed block |
| `make targets-check`, `make targets-bad` | SLVT share, utilization and outline of the routed block, and the failures on the bad cases |
| `make flow-image`, `make flow-layout-image` | the placement and routed layout pictures |
| `python3 model/gen_cases.py` | regenerates `tests/cases` |
| `python3 model/check_decisions.py` | the model's decision check against transmitted bits |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
