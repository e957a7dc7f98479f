# Lowland-SLRX

Lowland-SLRX is the sidelink slot receiver of a V2X modem, built as one flat
ASAP7 hard macro at 1.0 GHz. It writes the FFT's samples to a resource grid,
estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two layers
with MMSE weights, and sends max-log LLRs for QPSK to 256QAM to the decoder.
It also demodulates the PSCCH, detects PSFCH sequences and logs RSSI, RSRP
and PSFCH records. The RTL is SystemVerilog, and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

![placed layout](runs/place.png)

The block is not signed off. The RTL is frozen at commit ``5be8a30``
(specification, section Floorplan, RTL freeze). Its first full pass has been
built through the clock tree and global routing on the 128 x 512 um outline;
detailed routing had not finished when these figures were taken, so there is
no routed database, GDS, LEF or whole sign-off run yet. The picture is the
placement of CI run ``bd30480``.

## Targets and results

Function figures come from the runs of commit ``0cde21b`` (`make bench` and
`signoff run --only design,bench`, `--only coverage` and `--only mutants`).
Layout figures come from the first full pass (run record
`runs/full_01.rst`), built with the flow scripts of commit ``32411f3``.

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass | sign-off bench |
| line and branch coverage | 90% | 99.24%, 97.80% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (3 survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | bench run `test=workload` |
| turnaround, decode result to first LLR | 64 cycles | 60 | bench run `test=turnaround` |
| outline | 4:1, long axis north-south | 128 x 512 um | floorplan check |
| utilization | 52% | 53.1% after placement, 54.1% after the clock tree (miss) | `make targets-check` |
| placed cells | about 50,000 (estimate) | 102,575 after placement, 107,806 after the clock tree, taps aside | `make targets-check` |
| SLVT share of cells | 25% | 0.58% after the clock tree | `make targets-check` |
| worst setup slack at SS, estimated wires | 0 | -15.9 ps (TNS -19 ps) after the clock tree | `make flow-cts` |
| worst hold slack at FF, estimated wires | 0 | +1.3 ps after the clock tree, 2,614 hold buffers | `make flow-cts` |
| global routing overflow | none | none, 17% use | `make flow-route` |
| register file read slack per port at SS | positive | 62.9 ps worst (port 1) after a clock tree trial, estimated wires | `make regfile-report` |
| scan chains flushed | 16 | 16 pass on the netlist after the clock tree | `make scan-sim` |
| control outputs known after reset, four-state | 6 | 6 on the netlist after the clock tree | `make reset-sim` |
| setup and hold in func and shift, SS, TT and FF, extracted | no violation | not run | |
| static IR drop | 3% a rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

- Closed: specification, interface specification, design review table,
  reference model and its decision check, the frozen RTL at NUM_CMAC = 2, the
  self-checking testbench with twelve runs, coverage, mutants, CI, the
  floorplan and its check, scan insertion with 16 chains and lockup latches,
  the clock tree with setup and hold repair, global routing, the scan flush
  and four-state reset simulations, the register file's per-port report and
  the SLVT, utilization and outline check.
- Open: detailed routing, fill, GDS, LEF and the whole sign-off run of the
  first full pass; the last setup misses after the clock tree (-15.9 ps); the
  outline, which at 52% of the placed area would be 129.2 x 516.9 um, while
  the routed block will sit near 54%.
- Detailed routing is slow on this block: its first pass took 45 minutes and
  left 28,952 violations, most of them end-of-line and spacing rules on M2,
  where the global route put 24% of its demand against 8% on M4.
- The block has about twice the cells of the plan's estimate of 50,000, for
  the reasons in `runs/trial_synthesis.rst`. NUM_CMAC = 1 would come nearer
  the estimate but measured a turnaround of 84 cycles, over the limit.
- Three mutants survive; each changes no output in any reachable state
  (`doc/verification.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/gen/` with the generators of the equalizer program and the Gold jump-ahead tables |
| `tb/` | the top-level testbench and the project's own SRAM and clock-gate models |
| `model/` | the bit-exact reference model, the channel simulator and the case generator |
| `tests/cases/` | generated bench cases, and bad inputs for the floorplan check, the target reports and the gate-level simulations |
| `tests/scan/`, `tests/reset/` | the scan flush and four-state reset simulations and their cell-model generator |
| `constraints/` | the SDC, read in mode func, shift or flow |
| `flow/` | ORFS configuration and the floorplan, power grid, pin, scan, clock tree, repair and final hooks |
| `scripts/` | the floorplan check, the target reports and their make fragments |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface specification, design review, verification plan, flow notes, program listing |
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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF, the whole `signoff run signoff/slrx.toml`, then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`); an own check that misses passes only when `signoff/pending` lists its key; about four hours |
| `make bench` | the testbench outside sign-off, every run |
| `make lint` | Verilator lint of the RTL |
| `make flow-synth`, `flow-floorplan`, `flow-global`, `flow-place`, `flow-cts`, `flow-route`, `flow-final`, `flow-gds`, `flow-abstract` | the flow stage by stage, each database in `build/flow`; a stage reruns when the content of its inputs changes |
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
