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
result taken in the same cycle. The last whole sign-off run was on the
fourth full pass (129.6 x 518.4 um outline, run record `runs/full_04.rst`,
`runs/signoff.csv`, built by `make flow-eco` and `make signoff` at commit
``e299f71``). It passed 25 checks, among them setup at every corner, clock
pin slew, equivalence, gate-level simulation, DRC, LVS, routing and IR
drop, and ended SIGNOFF FAIL on rows of `signoff/pending` that have since
been removed; every other miss was open on a listed row (hold at FF and TT,
slew, port skew, utilization). The table below holds its figures.

The fifth pass (run record `runs/full_05.rst`) moved the block to the
130.41 x 521.64 um outline and changed the flow: the global route stage
(`make flow-grt`) now ends before detailed routing, and the ECO stage repairs
on the global router's estimates, routes the block in detail once and ends
with threshold swaps for setup, hold and slew, which change no wire. Its
ECO stage (`make flow-eco FLOW_THREADS=8` at commit ``0f6fd01``) routed the
block without violations in 2 h 24 min (30.4 GB peak), and its own
extraction after the swaps reads setup +2.1 ps at SS, hold -0.9 ps at SS on
one endpoint and -5.2 ps at FF on two ingest scan inputs, 3 slew pins 11 ps
over 320 ps, clock pins within 50 ps and the worst port register 40.7 ps
from the mean. Its hand-off views pass their check, and it has not been
through sign-off yet. The project's own checks on its final database pass: utilization
52.55%, every register file read port positive at SS (worst 83.0 ps) and
no port register over 50 ps from the mean. The picture is the fifth pass's
routed layout, without the supply straps.

## Targets and results

Figures come from the whole sign-off run of the fourth full pass after its
ECO stage (run record `runs/full_04.rst`), recorded in `runs/signoff.csv`
(61 minutes), built with `make flow-eco FLOW_THREADS=8` and `make signoff
THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record` at commit ``e299f71`` on the
RTL of commit ``61420fd``, and from the project's own checks in the same
command on the same database. Figures of the same pass before its ECO stage
(commit ``e3b46e1``) are marked 4, second-pass figures (`runs/full_02.rst`,
frozen RTL) 2, and figures of the project's own checks on the fifth pass's
final database (`runs/full_05.rst`, ECO stage at commit ``0f6fd01``, not
signed off) 5. Timing figures rest on the kit's SRAM views, which are
typical only and are read at every corner, so slack on paths through the
SRAMs is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass, with the reset checks at every port and a decode result taken in the cycle of a configuration take | sign-off bench |
| gate-level simulation, synthesized and final netlists | every run | pass | sign-off gatesim |
| line and branch coverage | 90% | 99.24%, 97.80% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | sign-off goals |
| turnaround, decode result to first LLR | 64 cycles | 60 | sign-off goals |
| equivalence with the synthesized netlist and the RTL | proved | pass | sign-off equiv, rtl |
| outline | 4:1, long axis north-south, 66,000 to 68,100 um2 | 129.6 x 518.4 um, 67,185 um2 (130.41 x 521.64 um, 68,027 um2 in 5) | sign-off goals, `make targets-check` |
| utilization, routed | 52% within one point | 53.18% (miss; 53.06% in 4; 52.55% in 5, pass) | `make targets-check` |
| placed cells | about 50,000 (estimate) | 110,211, taps aside | `make targets-check` |
| SLVT share of cells | 25% | 0.87% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | +10.4 ps (-10.3 ps in 4) | sign-off slack |
| hold at SS, TT and FF, func | no violation | +2.5, -1.6 and -6.2 ps, 1 endpoint at TT and 9 at FF (miss; -23.6, -11.3 and -25.1 ps in 4) | sign-off slack |
| setup and hold in shift | no violation | setup passes; hold as in func at TT and FF (miss) | sign-off slack |
| register file read slack per port at SS | positive | every port, worst 105.7 ps on port 2 (91.4 ps in 4; 83.0 ps on port 1 in 5) | `make regfile-report`, `runs/regfile_ports.rpt` (fifth pass) |
| port-register skew, clock latency | 5% of the period | 68.8 ps on 6 of 342 registers (miss; 65.3 ps in 4; 40.7 ps in 5 by `make clock-arrivals`), mean arrival 474 ps at SS (471 ps in 5) | sign-off clocks, `runs/clock_arrivals_04_eco.rpt`, `runs/clock_arrivals_05.rpt` |
| clock pin slew at TT | 60 ps | 42.9 ps (62.6 ps on 2 pins in 4) | sign-off clocks |
| slew and capacitance | Liberty limits | slew 388.8 ps on 18 pins at SS and 321.0 ps on 2 at TT (miss; 29 pins in 4); capacitance passes | sign-off electrical |
| static IR drop | 3% a rail | 0.71% (4.97 mV) | sign-off ir |
| power, workload at TT | stated | 60.4 mW | sign-off power |
| DRC | no class beyond a stock block's | pass | sign-off drc |
| LVS, routing, grid, macros, crossings, structure | clean | pass | sign-off |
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
  lockup latches and port buffers, the power grid (DRC clean, 0.71% drop),
  routing without violations, GDS, LEF and the hand-off views, setup at
  every corner and in both modes, hold at SS, clock pin slew, the register
  file's read ports, equivalence, gate-level simulation and LVS, all on the
  changed RTL (fourth pass with its ECO stage, commit ``e299f71``).
- Open (each in `signoff/pending` with the figure of the last sign-off run
  and cause): hold at FF and TT, slew and port skew on the fourth pass.
  Utilization, 53.18% on the fourth pass, is 52.55% on the fifth
  (`make targets-check`), so its row is gone. On the fifth pass's ECO result, by the stage's own
  extraction, hold misses by -0.9 ps at SS (1 endpoint) and -5.2 ps at FF (2
  endpoints), 3 slew pins are over their limit, and port skew is within its
  item (40.7 ps); its final database and views are built, and it awaits
  sign-off.
- The ECO stage (`make flow-eco`, between `flow-grt` and `flow-final`)
  lifts the clock group buffers of late port registers (`flow/eco_lift.tcl`),
  repairs clock pin slew, slew and load with `scan_mode` free, setup and
  hold at both corners on the global router's estimates with 20 ps and 12 ps
  margins, routes the whole block once, and swaps thresholds on its
  extraction (`flow/eco_vt.tcl`: RVT to slow hold paths, SLVT for setup and
  slew). The detailed router has no incremental mode on this OpenROAD
  version, so a second route of a few nets costs a whole route. On the fifth
  pass the stage took about 3 h 25 min with 8 threads, 2 h 24 min of it in
  the detailed route.
- The global router's estimates were up to 35 ps optimistic for hold at the
  fast corner on the fifth pass, and the swaps took back all but 5.2 ps; the
  swap session takes its hold paths at the fast corner only, so it missed
  the slow corner's endpoint. Both are the next changes of the stage.
- Detailed routing takes 2 h 24 min with 8 threads and 30 GB since the
  followpins carry fewer V1 cuts (44 GB before), still far from 90 minutes;
  the first iterations are spent on end-of-line rules at the cells' M2
  pins. `make signoff` has not run from a clean checkout as one command;
  its stages add up to about six and a half hours with 8 threads.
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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF through the ECO stage, the hand-off views, the whole `signoff run signoff/slrx.toml` (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`), then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; it has not run from a clean checkout as one command, and the stages' times in the run records add up to about eight hours with 8 threads; `FLOW_ECO=0` skips the ECO stage's repairs and routes with ORFS's own detailed route step |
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
