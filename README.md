# Lowland-SLRX

Lowland-SLRX is the sidelink slot receiver of a V2X modem, built as one flat
ASAP7 hard macro at 1.0 GHz. It writes the FFT's samples to a resource grid,
estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two layers
with MMSE weights, and sends max-log LLRs for QPSK to 256QAM to the decoder.
It also demodulates the PSCCH, detects PSFCH sequences and logs RSSI, RSRP
and PSFCH records. The RTL is SystemVerilog, and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/layout.png)

The block is signed off. `make signoff THREADS=8 FLOW_THREADS=8` ran from a
clean checkout with an empty `build/`, as one command, at commit
``f818aea`` (run record `runs/full_08.rst`) and rebuilt every result on the
130.41 x 521.64 um outline in 2 h 34 min 50 s on a machine of 15 cores and
47 GB, with the project's own checks passing. That command was given
`SIGNOFF_ARGS="--release --record"`, which `signoff run` refuses (a
release compares its figures with the record, so the two run apart); its
sign-off step stopped at once on that, and the Makefile now refuses the
pair before the flow starts. The same command with `SIGNOFF_ARGS=--record`
was then run on that build (every stage kept by its content stamps, 27 min
59 s): its whole `signoff run signoff/slrx.toml --record`, recorded in
`runs/signoff.csv`, ended SIGNOFF PASS, and the own checks passed again.
`signoff run signoff/slrx.toml --release` on the same build, against that
record, ended SIGNOFF PASS with 29 checks passed and nothing open
(second release run, 05:14 to 05:38 UTC, against the committed
`runs/signoff.csv`). Release 1.0 is tag `v1.0`, on the commit that records these
runs; the commits after ``f818aea`` change only records, documents and the
Makefile's guard, none of them an input of a stage.

The RTL was frozen at commit ``5be8a30`` (specification, section
Floorplan, RTL freeze), and one change has come since, for a setup miss at
its cause: `core_idle` no longer waits for a decode result taken in the
same cycle.

The last item to close was an end-of-line keep-out on M5 between a net
that the fix stage routed and a wire that its route session held as
special wiring, which the detailed router does not check at a held wire's
line end. Three attempts left it open (all other wiring held, commit
``9d023a8``; neighbours left to the router, commit ``ff37f80``; the whole
block routed once more, commits ``bea2f06`` and ``69679d7``; run records
`runs/full_06.rst` and `runs/full_07.rst`). The fourth (commit ``f818aea``)
runs the router's own design rule check around the nets that the stage
routed, in a session of its own, and routes both nets of each marker again:
it found the four M5 markers, rerouted the two nets, and left none, with
slack unchanged. The picture is the routed layout of the release run's
final database, without the supply straps.

## Targets and results

Figures come from the whole sign-off run with `--record` on the build of
`make signoff` from a clean checkout at commit ``f818aea`` (run record
`runs/full_08.rst`, recorded in `runs/signoff.csv`), which the release run
on the same build passed against, and from the project's own checks on
that build. Timing figures rest on the kit's SRAM views, which
are typical only and are read at every corner, so slack on paths through
the SRAMs is an estimate (integration notes, section Views).

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass, with the reset checks at every port and a decode result taken in the cycle of a configuration take | sign-off bench |
| gate-level simulation, synthesized and final netlists | every run | pass | sign-off gatesim |
| line and branch coverage | 90% | 99.24%, 97.80% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the estimate loader's address mutant set aside by the check in this draw; survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | sign-off goals |
| turnaround, decode result to first LLR | 64 cycles | 60 | sign-off goals |
| equivalence with the synthesized netlist and the RTL | proved | pass | sign-off equiv, rtl |
| outline | 4:1, long axis north-south, 66,000 to 68,100 um2 | 130.41 x 521.64 um, 68,027 um2 | sign-off goals, `make targets-check` |
| utilization, routed | 52% within one point | 52.55% | `make targets-check` |
| placed cells | about 50,000 (estimate) | 110,284, taps aside (miss of the estimate, see Status) | `make targets-check` |
| SLVT share of cells | 25% | 0.81% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | +4.2 ps (+138.8 ps at TT, +198.8 ps at FF) | sign-off slack |
| hold at SS, TT and FF, func | no violation | +13.9, +10.7 and +3.0 ps | sign-off slack |
| setup and hold in shift | no violation | setup +467.9 ps at SS, hold worst +3.0 ps at FF | sign-off slack |
| register file read slack per port at SS | positive | every port, worst 83.0 ps on port 1 | `make regfile-report`, `runs/regfile_ports.rpt` |
| port-register skew | 5% of the period | 41.0 ps at SS | sign-off clocks |
| clock latency, mean arrival of `clk` at SS | stated | 471 ps (345 ps at TT, 276 ps at FF) | sign-off clocks |
| clock pin slew at TT | 60 ps | 36.3 ps | sign-off clocks |
| slew and capacitance | Liberty limits | pass | sign-off electrical |
| static IR drop | 3% a rail | 1.02% (7.13 mV, VDD) | sign-off ir |
| power, workload at TT | stated | 60.4 mW (60.389 mW), activity of the bench run `+test=workload` on the final netlist: three full-band two-layer 256QAM PSSCH slots, a PSCCH, RSSI and RSRP records and a PSFCH slot, 321.3 us | sign-off power |
| DRC | no class beyond a stock block's | pass, 0 markers of the project's layout | sign-off drc |
| routing | clean | pass, 0 router violations | sign-off routing |
| LVS, grid, macros, crossings, structure | clean | pass | sign-off |
| scan chains flushed | 16 | 16 pass on the final netlist | `make scan-sim` |
| control outputs known after reset, four-state | 6 | 6 on the final netlist | `make reset-sim` |
| hand-off views | SS, TT, FF each from its own session | pass | `make views`, `make views-check` |

## Status

- Closed, in the release run (`make signoff` from a clean checkout at
  commit ``f818aea``, `runs/full_08.rst`, SIGNOFF PASS with `--record` and
  with `--release`):
  specification, interface specification, integration notes, design review
  table, reference model and its decision check, the RTL at NUM_CMAC = 2
  with one change after the freeze, the self-checking testbench with twelve
  runs, reset checks at every port and a run that takes a decode result in
  the cycle of a configuration take, coverage, mutants, CI, the floorplan
  and its check, scan insertion with 16 chains, lockup latches and port
  buffers, the power grid (1.02% drop), GDS, LEF and the hand-off views,
  setup and hold at every corner and in both modes, slew and capacitance,
  clock pin slew, port skew, the utilization and outline targets, the
  register file's read ports, routing, DRC, equivalence, gate-level
  simulation and LVS. Nothing is open in sign-off, and there is no
  `signoff/pending`.
- Listed misses and weaknesses, none of them a sign-off item:
  - One `make signoff SIGNOFF_ARGS=--record` that runs from an empty
    `build/` to its SIGNOFF PASS line in a single call has not been seen:
    the build from empty and its sign-off came from two calls of the same
    command, as above.
  - Detailed routing of the whole block takes 49 to 55 minutes with 8
    threads and a peak of 30.2 to 30.6 GB on this machine (2 h 24 min and
    30.4 GB on the earlier one): the time is within the plan's 90 minutes
    here, but only because the machine is faster, and the memory is over
    half the machine's 47 GB. The first two iterations route every net, and
    their violations are end-of-line keep-outs on M2 at the cells' pins.
  - The fix stage's check (flow notes, section Fix stage) prints 93
    markers of the router's own check, near the routed nets, that name no
    net of the stage, on wiring that the repair stage's route left and that
    sign-off's routing and DRC checks pass; why the router's check reports
    them was not looked into.
  - The fix stage's route holds the other wires as special wiring, which
    carries no non-default rule, so a new wire may pass a clock net at the
    layer's normal spacing rather than the clock rule's double spacing; no
    layout rule asks for more (reasoned, not measured).
  - Until the fix stage, every session of the flow times the nets that the
    scan stitch names after their driving instance (915 of them) without
    their wires, because their SPEF nodes read as instance pins; the fix
    stage renames them first, as the final stage does.
  - One mutant of all and one of the control mutants survive, and the
    check set aside one more; each is listed with its reason in
    `doc/verification.rst`.
  - Slack on paths through the SRAMs rests on their typical-only views and
    is an estimate.
- `make signoff` from a clean checkout took 2 h 34 min 50 s with 8 threads
  on this project's current machine (commit ``f818aea``; its sign-off step
  then ran in 27 min 59 s of a second call, as above); the same stages took
  about eight hours on the machine of the earlier passes.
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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF through the repair and fix stages, the hand-off views, the whole `signoff run signoff/slrx.toml` (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`), then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; from a clean checkout it took 2 h 34 min 50 s with 8 threads on the current machine (commit ``f818aea``, `runs/full_08.rst`), and its sign-off with `--record` on that build 27 min 59 s; `SIGNOFF_ARGS=--release` runs the release bars, which compare the figures with `runs/signoff.csv`, and the Makefile refuses `--release` with `--record`; `FLOW_ECO=0` skips the repair and fix stages and routes with ORFS's own detailed route step |
| `make bench`, `make bench-bad` | the testbench outside sign-off, every run, with a probe that counts decode results taken in the cycle of a configuration take; and its failure on a case that misses that cycle |
| `make lint` | Verilator lint of the RTL |
| `make flow-synth`, `flow-floorplan`, `flow-global`, `flow-place`, `flow-cts`, `flow-grt`, `flow-final`, `flow-gds`, `flow-abstract` | the flow stage by stage, each database in `build/flow`; a stage reruns when the content of its inputs changes; `flow-grt` ends with the global route and its repairs |
| `make flow-eco` | the repair stage between the global route and the fix stage: port register clock lifts in a session of their own, clock pin slew, slew and load with `scan_mode` free, setup and hold repair on the global router's estimates, and the detailed route of the whole block, written to `build/flow/eco_routed.odb` |
| `make flow-eco-fix` | the fix stage on the routed block, timed at SS, TT and FF on its extraction: threshold swaps for setup, hold and slew, then hold buffers and slew buffers where no swap is left, in the flow mode and (hold at scan inputs only) in shift mode, and the route of the nets that they change, with every other wire held; then the detailed router's own check around those nets, in a session of its own, and a route of both nets of each marker, up to three rounds; written to `build/flow/eco.odb`, which the final stage reads |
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
