# Lowland-SLRX

Lowland-SLRX is the sidelink slot receiver of a V2X modem, built as one flat
ASAP7 hard macro at 1.0 GHz. It writes the FFT's samples to a resource grid,
estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two layers
with MMSE weights, and sends max-log LLRs for QPSK to 256QAM to the decoder.
It also demodulates the PSCCH, detects PSFCH sequences and logs RSSI, RSRP
and PSFCH records. The RTL is SystemVerilog, and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/layout.png)

The block is not signed off. The RTL was frozen at commit ``5be8a30``
(specification, section Floorplan, RTL freeze), and one change has come since,
for the setup miss at its cause: `core_idle` no longer waits for a decode
result taken in the same cycle.

`make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record` has run from
a clean checkout with an empty `build/`, as one command, at commit
``5d72077`` (run record `runs/full_06.rst`): 2 h 27 min 30 s on a machine of
15 cores and 47 GB, about three times faster than the machine of the
earlier passes (the same stages took about eight hours there). It rebuilt
the fifth pass's block exactly (the same detailed route iterations and
fix stage figures) on the 130.41 x 521.64 um outline, and its whole
sign-off run, recorded in `runs/signoff.csv`, passed 25 checks, among them
setup (+4.2 ps at SS), hold (+3.0 ps at FF), slew, clocks, equivalence,
gate-level simulation, LVS and IR drop, and ended SIGNOFF FAIL on one place
only: an end-of-line keep-out on M5 between a net that the fix stage routed
and a wire that its route session held as special wiring, which the
routing check finds (4 markers, two rules) and the DRC check finds as two
M5.S.2 markers. The detailed router does not check that rule at a held
wire's line end. These are listed in `signoff/pending`, and a whole
sign-off run with that list, on the same flow (commits ``dfd50a9`` and
``8f4fa81``, with the stages before the fix stage taken from a clean run at
``bea2f06`` whose inputs to them are the same), ended SIGNOFF OPEN with 26
checks passed, the lock among them, and only routing and DRC open on that
item (`runs/full_07.rst`); its recorded figures equal `runs/signoff.csv`. The project's own
checks passed in the same run: scan flush of 16 chains, reset unknowns,
the register file's read ports (worst +83.0 ps, port 1), targets and
views. The lock check had nothing to compare in that run's work tree; it
passed in the run at ``ff37f80`` below.

A second attempt (commit ``ff37f80``) left the changed nets' neighbours
within 1 um to the router instead of holding them; its result, with the
fix stage's route session run alone and `make signoff` continuing from it,
ended SIGNOFF FAIL with 26 checks passed and 80 routing violations (corner
spacing on M2 to M4 and an end-of-line keep-out on M2, between rerouted
neighbours and held wires) and 2 DRC rules, so it was reverted (commit
``8ea81c9``). The third attempt (commits ``bea2f06`` and ``69679d7``,
run record `runs/full_07.rst`) kept the held route and then routed the
whole block once more in a session of its own, with every wire a routed
net. The router then found this very place (and 582 spacing markers at
clock nets that sign-off does not report), but mended none of them in 64
passes and stopped (FLW-0942), so it was reverted too (commit ``dfd50a9``).
After three attempts the item stays open in `signoff/pending`. The figures
below are the clean run's at ``5d72077``, whose flow has the same content as
the current commit's. The picture is the routed layout of that SIGNOFF OPEN run's final
database, without the supply straps.

## Targets and results

Figures come from the whole sign-off run of `make signoff` from a clean
checkout at commit ``5d72077`` (run record `runs/full_06.rst`, recorded in
`runs/signoff.csv`) and from the project's own checks in the same run,
except where a row names another run: `p5` is the fifth pass's whole
sign-off run (`runs/full_05.rst`) and 4 the fourth pass's. Timing figures
rest on the kit's SRAM views, which are typical only and are read at every
corner, so slack on paths through the SRAMs is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass, with the reset checks at every port and a decode result taken in the cycle of a configuration take | sign-off bench |
| gate-level simulation, synthesized and final netlists | every run | pass | sign-off gatesim |
| line and branch coverage | 90% | 99.24%, 97.80% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | sign-off goals |
| turnaround, decode result to first LLR | 64 cycles | 60 | sign-off goals |
| equivalence with the synthesized netlist and the RTL | proved | pass | sign-off equiv, rtl |
| outline | 4:1, long axis north-south, 66,000 to 68,100 um2 | 130.41 x 521.64 um, 68,027 um2 | sign-off goals, `make targets-check` |
| utilization, routed | 52% within one point | 52.55% | `make targets-check` |
| placed cells | about 50,000 (estimate) | 110,284, taps aside (miss of the estimate, see Status) | `make targets-check` |
| SLVT share of cells | 25% | 0.81% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | +4.2 ps (+2.1 ps in p5) | sign-off slack |
| hold at SS, TT and FF, func | no violation | worst +3.0 ps (at FF; the fix stage read +11.8, +10.3 and +3.0 ps at SS, TT and FF); -5.2 ps at FF in p5 | sign-off slack |
| setup and hold in shift | no violation | pass (hold -0.8 ps at SS in p5) | sign-off slack |
| register file read slack per port at SS | positive | every port, worst 83.0 ps on port 1 (the same in p5) | `make regfile-report`, `runs/regfile_ports.rpt` (the SIGNOFF OPEN run of `runs/full_07.rst`) |
| port-register skew, clock latency | 5% of the period | pass; 40.7 ps and mean arrival 471 ps at SS in p5 | sign-off clocks, `runs/clock_arrivals_05.rpt` |
| clock pin slew at TT | 60 ps | pass; 36.3 ps in p5 | sign-off clocks |
| slew and capacitance | Liberty limits | pass (5 pins up to 336.3 ps at SS in p5) | sign-off electrical |
| static IR drop | 3% a rail | pass; 1.02% (7.13 mV, VDD) in p5 | sign-off ir |
| power, workload at TT | stated | 60.4 mW (60.389 mW) | sign-off power |
| DRC | no class beyond a stock block's | miss: 2 markers of M5.S.2 at one place, listed in `signoff/pending` | sign-off drc |
| routing | clean | miss: 1 end-of-line keep-out on M5 (4 markers, two rules), listed in `signoff/pending` | sign-off routing |
| LVS, grid, macros, crossings, structure | clean | pass | sign-off |
| scan chains flushed | 16 | 16 pass on the final netlist | `make scan-sim` |
| control outputs known after reset, four-state | 6 | 6 on the final netlist | `make reset-sim` |
| hand-off views | SS, TT, FF each from its own session | pass | `make views`, `make views-check` |

## Status

- Closed: specification, interface specification, integration notes,
  design review table, reference model and its decision check, the RTL
  at NUM_CMAC = 2 with one change after the freeze, the self-checking
  testbench with twelve runs, reset checks at every port and a run that
  takes a decode result in the cycle of a configuration take, coverage,
  mutants, CI, the floorplan and its check, scan insertion with 16 chains,
  lockup latches and port buffers, the power grid (1.02% drop), GDS, LEF
  and the hand-off views, setup and hold at every corner and in both modes,
  slew and capacitance, clock pin slew, port skew, the utilization and
  outline targets, the register file's read ports, equivalence, gate-level
  simulation and LVS (whole sign-off run of `make signoff` from a clean
  checkout at commit ``5d72077``, `runs/full_06.rst`).
- Open, in `signoff/pending`: one end-of-line keep-out on M5 and its two
  M5.S.2 markers, between a net that the fix stage routed and a wire that
  its route session held. Two attempts are recorded (all other wiring held,
  commit ``9d023a8``; neighbours left to the router, commit ``ff37f80``, 80
  violations, reverted). The third, a route of the whole block after the
  held route (commits ``bea2f06``, ``69679d7``, `runs/full_07.rst`), saw
  the place but did not mend it in 64 passes, and was reverted. The item
  stays open after three attempts; moving one of the two wires by an ECO
  of its own has not been tried. SIGNOFF OPEN with only this item was
  observed (`runs/full_07.rst`), but not yet from one `make signoff` on a
  clean checkout. Release 1.0 (`signoff run --release`, tag `v1.0`) has not
  been made: `--release` allows no open item.
- `make signoff` from a clean checkout took 2 h 27 min 30 s with 8 threads
  on this project's current machine (commit ``5d72077``); the same stages
  took about eight hours on the machine of the earlier passes.
- Detailed routing of the whole block takes 49 min 9 s with 8 threads and
  a 30.2 GB peak on this machine (2 h 24 min and 30.4 GB on the earlier
  one): the time is within the plan's 90 minutes here, but only because the
  machine is faster, and the memory is over half the machine's 47 GB. The
  first two iterations route every net, and their violations are end-of-line
  keep-outs on M2 at the cells' pins.
- Until the fix stage, every session of the flow times the nets that the
  scan stitch names after their driving instance (915 of them) without
  their wires, because their SPEF nodes read as instance pins; the fix stage
  renames them first, as the final stage does.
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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF through the repair and fix stages, the hand-off views, the whole `signoff run signoff/slrx.toml` (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`), then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; from a clean checkout it took 2 h 27 min 30 s with 8 threads on the current machine (commit ``5d72077``, `runs/full_06.rst`); `FLOW_ECO=0` skips the repair and fix stages and routes with ORFS's own detailed route step |
| `make bench`, `make bench-bad` | the testbench outside sign-off, every run, with a probe that counts decode results taken in the cycle of a configuration take; and its failure on a case that misses that cycle |
| `make lint` | Verilator lint of the RTL |
| `make flow-synth`, `flow-floorplan`, `flow-global`, `flow-place`, `flow-cts`, `flow-grt`, `flow-final`, `flow-gds`, `flow-abstract` | the flow stage by stage, each database in `build/flow`; a stage reruns when the content of its inputs changes; `flow-grt` ends with the global route and its repairs |
| `make flow-eco` | the repair stage between the global route and the fix stage: port register clock lifts in a session of their own, clock pin slew, slew and load with `scan_mode` free, setup and hold repair on the global router's estimates, and the detailed route of the whole block, written to `build/flow/eco_routed.odb` |
| `make flow-eco-fix` | the fix stage on the routed block, timed at SS, TT and FF on its extraction: threshold swaps for setup, hold and slew, then hold buffers and slew buffers where no swap is left, in the flow mode and (hold at scan inputs only) in shift mode, and the route of the nets that they change, written to `build/flow/eco.odb`, which the final stage reads |
| `make views`, `make views-check`, `make views-bad` | the hand-off views in `build/views` (GDS, LEF, Liberty for SS, TT and FF each from its own session, netlists with and without supply pins, SPEF, SDC of each mode), their check, and its failures on the bad cases |
| `make integration-tables` | the pin, scan chain and supply tables of `doc/integration.rst` |
| `make flow-unit-image` | the placement picture coloured by unit and its table, `build/flow/place_units.png` and `.txt` |
| `make flow-check`, `make flow-check-bad` | the floorplan and scan plan check, and its failures on the bad cases |
| `make scan-sim`, `make scan-sim-bad` | the scan flush of every chain on the final netlist, and its failure on a broken chain |
| `make reset-sim`, `make reset-sim-bad` | the four-state reset simulation in Icarus, and its failure on a flip-flop without reset |
| `make regfile-report` | the register file's worst setup slack for each read port at SS on the routed block |
| `make clock-arrivals` | the clock arrival of each register on a port path of `clk` at SS against the mean of all its registers, with the cell that drives its clock pin (`build/targets/clock_arrivals.rpt`), a report for the port skew item, not a check |
| `make targets-check`, `make targets-bad` | SLVT share, utilization and outline of the routed block, and the failures on the bad cases |
| `make flow-image`, `make flow-layout-image` | the placement and routed layout pictures |
| `python3 model/gen_cases.py` | regenerates `tests/cases` |
| `python3 model/check_decisions.py` | the model's decision check against transmitted bits |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
