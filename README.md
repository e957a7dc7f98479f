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
result taken in the same cycle. The last whole sign-off run was on the fifth
full pass (130.41 x 521.64 um outline, run record `runs/full_05.rst`): the
whole `signoff run signoff/slrx.toml -j 8` (59 minutes, not recorded with
`--record`) read its final database at commit ``b864569``, built by
`make flow-route` at ``f2143b0`` to the global route and `make flow-eco
FLOW_THREADS=8` at ``0f6fd01``. It passed 25 checks, among them setup at
every corner and in both modes, hold at SS and TT in func mode, clock pin
slew, port skew, equivalence, gate-level simulation, DRC, LVS, routing and
IR drop, and ended SIGNOFF FAIL on what wires, not thresholds, can mend:
hold at FF on two ingest scan inputs (-5.2 ps), hold at SS in shift mode
from `scan_in[2]` (-0.8 ps), 5 pins up to 16 ps over the 320 ps slew limit,
two rows of `signoff/pending` that now pass (removed since), and the record
check, which compares with the fourth pass's `runs/signoff.csv`. The
picture is the fifth pass's routed layout, without the supply straps.

Those misses are what the fix stage (`make flow-eco-fix`, after the repair
stage's detailed route) is for: threshold swaps timed at SS, TT and FF on
the routed block's extraction, then hold and slew buffers where swaps
cannot help, a shift-mode session for scan inputs, and a route of the nets
that they change. On the fifth pass's routed block (commit ``993e10b``) its
flow-mode session read, before any route of its changes, hold +11.8, +10.3
and +3.0 ps at SS, TT and FF and no slew pin over the limit, after 342
swaps, 2 hold buffers and 4 slew buffers (12 nets); its shift-mode session
found nothing to mend. The route of those 12 nets is the long pole: the
detailed router of this OpenROAD version routes the whole die again in
every pass (two passes of 44 minutes each at 8 threads), and in its third
pass it stopped on two scan inputs without access points (DRT-1231), so
the stage started the route again. Run again by hand at 12 threads, the
route ended after 1 h 19 min without violations but with 14 nets unrouted,
because the session's incremental global route had given the new nets no
guides; it wrote no database. The route session now routes the block
globally in full, as the repair stage does, and has not run since, so the
fix stage has no result yet and nothing of it has reached sign-off.

## Targets and results

Figures come from the whole sign-off run of the fifth full pass
(`build/signoff/p5`, 59 minutes, run record `runs/full_05.rst`, not
recorded in `runs/signoff.csv`), on its final database built by `make
flow-eco FLOW_THREADS=8` at commit ``0f6fd01`` and `make flow-final` and
`make views` at ``b864569``, and from the project's own checks on the same
database. `runs/signoff.csv` still holds the fourth pass's recorded run
(commit ``e299f71``); its figures are marked 4. Timing figures rest on the
kit's SRAM views, which are typical only and are read at every corner, so
slack on paths through the SRAMs is an estimate.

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
| utilization, routed | 52% within one point | 52.55% (53.18% in 4) | `make targets-check` |
| placed cells | about 50,000 (estimate) | 110,278, taps aside | `make targets-check` |
| SLVT share of cells | 25% | 0.81% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | +2.1 ps (+10.4 ps in 4) | sign-off slack |
| hold at SS, TT and FF, func | no violation | +2.1, +4.5 and -5.2 ps, 2 endpoints at FF (miss; +2.5, -1.6 and -6.2 ps in 4) | sign-off slack |
| setup and hold in shift | no violation | setup passes; hold -0.8 ps at SS on 1 endpoint and -5.2 ps at FF on the func-mode endpoints (miss) | sign-off slack |
| register file read slack per port at SS | positive | every port, worst 83.0 ps on port 1 (105.7 ps in 4) | `make regfile-report`, `runs/regfile_ports.rpt` |
| port-register skew, clock latency | 5% of the period | 40.7 ps (68.8 ps in 4), mean arrival 471 ps at SS | sign-off clocks, `runs/clock_arrivals_05.rpt` |
| clock pin slew at TT | 60 ps | 36.3 ps | sign-off clocks |
| slew and capacitance | Liberty limits | slew 336.3 ps on 5 pins at SS (miss; 18 pins at SS and 2 at TT in 4); capacitance passes | sign-off electrical |
| static IR drop | 3% a rail | 1.02% (7.13 mV, VDD) | sign-off ir |
| power, workload at TT | stated | 60.4 mW | sign-off power |
| DRC | no class beyond a stock block's | pass | sign-off drc |
| LVS, routing, grid, macros, crossings, structure | clean | pass | sign-off |
| scan chains flushed | 16 | 16 pass on the final netlist (fourth pass) | `make scan-sim` |
| control outputs known after reset, four-state | 6 | 6 on the final netlist (fourth pass) | `make reset-sim` |
| hand-off views | SS, TT, FF each from its own session | pass | `make views`, `make views-check` |

## Status

- Closed: specification, interface specification, integration notes,
  design review table, reference model and its decision check, the RTL
  at NUM_CMAC = 2 with one change after the freeze, the self-checking
  testbench with twelve runs, reset checks at every port and a run that
  takes a decode result in the cycle of a configuration take, coverage,
  mutants, CI, the floorplan and its check, scan insertion with 16 chains,
  lockup latches and port buffers, the power grid (DRC clean, 1.02% drop),
  routing without violations, GDS, LEF and the hand-off views, setup at
  every corner and in both modes, hold at SS and TT in func mode, clock pin
  slew, port skew, the utilization and outline targets, the register file's
  read ports, equivalence, gate-level simulation and LVS (fifth pass,
  sign-off run at commit ``b864569``).
- Open, each in `signoff/pending` with the fifth pass's sign-off figure and
  cause: hold at FF (func and shift) and at SS in shift mode, and slew. The
  fix stage was written for them; its timing sessions mend them on
  estimates, and its route has not yet produced a database.
- Flow stages: `flow-grt` ends with the global route; `flow-eco` (the
  repair stage) lifts the clock group buffers of late port registers,
  repairs clock pin slew, slew and load with `scan_mode` free, setup and
  hold at both corners on the global router's estimates with 20 ps and 12
  ps margins, and routes the whole block once (2 h 24 min of its 3 h 26 min
  on the fifth pass); `flow-eco-fix` is described above and in
  `doc/flow.rst`. Until the fix stage, every session of the flow timed the
  nets that the scan stitch names after their driving instance (915 of
  them) without their wires, because their SPEF nodes read as instance pins;
  the fix stage renames them first, as the final stage did already, and the
  earlier stages still time them so.
- Detailed routing takes 2 h 24 min with 8 threads and 30 GB, far from 90
  minutes and over half the machine's memory; the first passes are spent on
  end-of-line rules at the cells' M2 pins. A route of a few changed nets
  costs about as much, because every pass routes the whole die again. `make
  signoff` has not run from a clean checkout as one command: its stages add
  up to about eight hours with 8 threads, more than a session, so the route
  time is what stands between the flow and that run.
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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF through the repair and fix stages, the hand-off views, the whole `signoff run signoff/slrx.toml` (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`), then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; it has not run from a clean checkout as one command, and the stages' times in the run records add up to about eight hours with 8 threads; `FLOW_ECO=0` skips the repair and fix stages and routes with ORFS's own detailed route step |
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
