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
(specification, section Floorplan, RTL freeze). Its first full pass was
built to a routed database with no routing violation, a GDS and a LEF on a
128 x 512 um outline, and one whole `signoff run signoff/slrx.toml` ran on it
(SIGNOFF FAIL, 22 checks passed). The second pass, on the 129.6 x 518.4 um
outline that 52% utilization gives, carries a fix for each class of miss of
the first and has been routed with no violation (run record
`runs/full_02.rst`); no whole sign-off run has judged it yet. The open items stand in `signoff/pending`, each with the
figure it was last measured at. The picture is the routed layout of the
first full pass, without the supply straps.

## Targets and results

Function figures come from the runs of commit ``56a0e28`` (`signoff run
--only bench`, `--only coverage` and `--only mutants`, with the reset checks
of the verification plan's section Resets). Layout figures marked 1 come from
the first full pass (run record `runs/full_01.rst`), built with the flow
scripts of commit ``32411f3``, and from the whole sign-off run on it, recorded
in `runs/signoff.csv`. Figures marked 2 come from the second pass (run record
`runs/full_02.rst`), built with the flow of commit ``7ae29f7``, from the
flow's own reports; sign-off has not judged them.

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass, with the reset checks at every port | sign-off bench |
| gate-level simulation, synthesized and final netlists | every run | pass (1) | sign-off gatesim |
| line and branch coverage | 90% | 99.24%, 97.80% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | sign-off bench, goals |
| turnaround, decode result to first LLR | 64 cycles | 60 | sign-off bench, goals |
| equivalence with the synthesized netlist and the RTL | proved | pass (1) | sign-off equiv, rtl |
| outline | 4:1, long axis north-south, 66,000 to 68,100 um2 | 129.6 x 518.4 um, 67,185 um2 (2); 128 x 512 um (1) | `flow/config.mk` |
| utilization | 52% within one point, routed | 51.8% of the area placed at RTL freeze (2); 54.1% routed (1, miss) | `make targets-check` |
| placed cells | about 50,000 (estimate) | 103,013 after placement (2); 107,806 routed (1), taps aside | flow, sign-off placement |
| SLVT share of cells | 25% | 0.58% (1) | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | -92 ps at global routing in the flow's timing (2); -53.2 ps, 90 endpoints (1, miss) | flow; sign-off slack |
| hold at SS, TT and FF, func | no violation | +4.7 ps after the tree in the flow's timing (2); -21.1 ps at FF, 448 endpoints (1, miss) | flow; sign-off slack |
| setup and hold in shift | no violation | reset bound now the shift cycle, constraints pass the early run (2); -515 ps setup at SS (1, miss) | sign-off --early; sign-off slack |
| register file read slack per port at SS | positive | every port, worst 113.5 ps, on the tree's database with placement parasitics (2); port 1 -53.2 ps (1, miss) | `make regfile-report` |
| port-register skew, clock latency | 5% of the period | 39 ps skew, 511 ps latency (1) | sign-off clocks |
| clock pin slew at TT | 60 ps | 214 ps on 49 pins (1, miss) | sign-off clocks |
| slew and capacitance | Liberty limits | 96 pins over (1, miss); repaired after the tree and at global routing (2) | sign-off electrical |
| static IR drop | 3% a rail | 0.93% (6.5 mV) (1) | sign-off ir |
| DRC | no class beyond a stock block's | M6.W.2 and V7.M7.EN.1 on the grid (1, miss); no M6.W.2 on the new grid at the floorplan in the flow's deck (2) | sign-off drc; flow's KLayout deck |
| LVS, routing, grid, macros | clean | pass (1) | sign-off lvs, routing, grid, macros |
| crossings and structure | every item listed | pass after two configuration fixes (1) | `signoff run --only structure,crossings` |
| scan chains flushed | 16 | 16 pass on the final netlist (1) | `make scan-sim` |
| control outputs known after reset, four-state | 6 | 6 on the final netlist (1) | `make reset-sim` |

## Status

- Closed: specification, interface specification, integration notes,
  design review table, reference model and its decision check, the frozen RTL
  at NUM_CMAC = 2, the self-checking testbench with twelve runs and reset
  checks at every port, coverage, mutants, CI, the floorplan and its check,
  scan insertion with 16 chains and lockup latches, the first full pass to
  GDS and LEF with one whole sign-off run, the scan flush and four-state reset
  simulations, the register file's per-port report, the SLVT, utilization
  and outline check, and the scripts and check of the hand-off views.
- In progress: the second pass on the 129.6 x 518.4 um outline. It buffers
  every scan port, bounds the shift-mode reset to the shift cycle, builds the
  tree with long wires buffered and early gated branches delayed, repairs
  slew and timing after the tree and at global routing, and has a grid with
  M7 straps that clears M6.W.2 at the floorplan. With the global route
  moved off M2 (no overflow), detailed routing ended with no violation
  (21,260, 2,549, 1,780, 51, 5, 0 after its passes) but still took 2 h 55 min
  with 8 threads and 39 GB, against the 90 minutes aimed at.
- Open (each in `signoff/pending` with its figure): setup at SS, which in the
  second pass lies on clock gate enables and on input paths into control and
  the LLR port (-92 ps at global routing); every item of the first full
  pass's sign-off that the second pass's fixes address but sign-off has not
  judged yet; the hand-off views on a routed database.
- Placement still crowds the north 60% of the die, with CMAC 0 west of the
  equalizer band and the LLR port 200 um north of its pins (unit picture in
  `runs/place_units_02.png`). Detailed routing time is the main limit on
  each pass.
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
