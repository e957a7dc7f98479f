# Lowland-SLRX

Lowland-SLRX is the sidelink slot receiver of a V2X modem, built as one flat
ASAP7 hard macro at 1.0 GHz. It writes the FFT's samples to a resource grid,
estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two layers
with MMSE weights, and sends max-log LLRs for QPSK to 256QAM to the decoder.
It also demodulates the PSCCH, detects PSFCH sequences and logs RSSI, RSRP
and PSFCH records. The RTL is SystemVerilog, and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/layout.png)

The block is not signed off. Its layout was rebuilt by `make flow-gds
flow-abstract views THREADS=8 FLOW_THREADS=8` from a clean checkout with an
empty `build/` at commit ``184ebc2`` (run record `runs/full_09.rst`) in
2 h 32 min 14 s on a machine of 15 cores and 47 GB. On that build, at commit
``fd73532`` (no input of a stage changed), `make signoff THREADS=8
FLOW_THREADS=8 SIGNOFF_ARGS=--record` found every stage current and ran the
whole `signoff run signoff/slrx.toml --record` and the project's own checks
in 29 min 5 s. Sign-off ended SIGNOFF OPEN, 27 checks passed, and the only
open item is the turnaround of one-layer QPSK: 108 cycles from a decode
result to the first LLR beat, against the limit of 64. The own checks
passed. The figures are recorded in `runs/signoff.csv`.

Release 1.0 (commit ``39ded29``, tag `v1.0`) was signed off with SIGNOFF PASS, but its bench
measured the turnaround of two-layer 64QAM only, and its estimator used a
DMRS symbol that the FFT had started to overwrite. The RTL now checks the
symbols' states in every cycle of the estimator's reads (commit
``184ebc2``), and the turnaround run measures every modulation with one and
two layers. Each RTL change since the freeze at commit ``5be8a30`` is listed
in the specification, section RTL freeze.

The picture is the routed layout of the ninth pass's final database, without
the supply straps.

## Targets and results

Figures come from the whole sign-off run with `--record` on the build of
the ninth pass (flow at commit ``184ebc2``, sign-off at ``fd73532``, run
record `runs/full_09.rst`, recorded in `runs/signoff.csv`) and from the
project's own checks on that build. Timing figures rest on the kit's SRAM
views, which are typical only and are read at every corner, so slack on
paths through the SRAMs is an estimate (integration notes, section Views).

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass, with the reset checks at every port, a decode result taken in the cycle of a configuration take, and a DMRS symbol overwritten 0 to 7 cycles after a decode result | sign-off bench |
| gate-level simulation, synthesized and final netlists | every run | pass | sign-off gatesim |
| line and branch coverage | 90% | 99.24%, 97.80% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the estimate loader's address mutant set aside by the check in this draw; survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | sign-off goals |
| turnaround, decode result to first LLR beat, worst format | 64 cycles | 108, one-layer QPSK (59 to 62 for every other format), open | sign-off goals, `signoff/pending` |
| equivalence with the synthesized netlist and the RTL | proved | pass | sign-off equiv, rtl |
| outline | 4:1, long axis north-south, 66,000 to 68,100 um2 | 130.41 x 521.64 um, 68,027 um2 | sign-off goals, `make targets-check` |
| utilization, routed | 52% within one point | 52.71% | `make targets-check` |
| placed cells | about 50,000 (estimate) | 111,598, taps aside (miss of the estimate, see Status) | `make targets-check` |
| SLVT share of cells | 25% | 0.61% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | +30.9 ps (+163.5 ps at TT, +222.4 ps at FF) | sign-off slack |
| hold at SS, TT and FF, func | no violation | +12.3, +8.1 and +3.0 ps | sign-off slack |
| setup and hold in shift | no violation | setup +482.6 ps at SS, hold worst +3.0 ps at FF | sign-off slack |
| register file read slack per port at SS | positive | every port, worst 114.6 ps on port 3 | `make regfile-report`, `runs/regfile_ports.rpt` |
| port-register skew | 5% of the period | 44.2 ps at SS | sign-off clocks |
| clock latency, mean arrival of `clk` at SS | stated | 466 ps (342 ps at TT, 273 ps at FF) | sign-off clocks |
| clock pin slew | 60 ps | 50.6 ps, worst pin (`scan_lockup_7_26/CLK`) | sign-off clocks |
| slew and capacitance | Liberty limits | pass | sign-off electrical |
| static IR drop | 3% a rail | 0.76% (5.30 mV) | sign-off ir |
| power, workload at TT | stated | 60.5 mW (60.483 mW), activity of the bench run `+test=workload` on the final netlist: three full-band two-layer 256QAM PSSCH slots, a PSCCH, RSSI and RSRP records and a PSFCH slot, 321.3 us | sign-off power |
| DRC | no class beyond a stock block's | pass, 0 markers of the project's layout | sign-off drc |
| routing | clean | pass, 0 router violations | sign-off routing |
| LVS, grid, macros, crossings, structure | clean | pass | sign-off |
| scan chains flushed | 16 | 16 pass on the final netlist | `make scan-sim` |
| control outputs known after reset, four-state | 6 | 6 on the final netlist | `make reset-sim` |
| hand-off views | SS, TT, FF each from its own session | pass | `make views`, `make views-check` |

## Status

- Open in sign-off (`signoff/pending`): the turnaround of one-layer QPSK,
  108 cycles against 64 (goals `bench_turnaround_cycles` and
  `bench_max_turnaround_cycles`). Its first beat of eight LLRs needs the
  first two pairs, and the second pair starts in the overlapped program 36
  cycles after the first. Three attempts missed it (exact reservation check
  of the second pair: delay 36; search of solo placements: best 106 cycles;
  NUM_CMAC = 3: 81 cycles and three more formats over the limit), and with
  one estimate entry written a cycle the dependences alone give 67 cycles
  with any number of CMACs (`runs/full_09.rst`, `runs/turnaround_bounds.txt`).
  Meeting the limit needs a wider estimate path and more CMAC cycles in the
  first 40 cycles of a job. Every other format takes 59 to 62 cycles.
- Closed in the ninth pass (`runs/full_09.rst`): every other sign-off check
  (bench with the DMRS overwrite sweep, gate-level simulation, coverage,
  mutants, equivalence, crossings, structure, placement, macros, grid,
  routing, IR drop, power, DRC, LVS, corners, parasitics, slack in both
  modes at every corner, clocks, electrical, SDC, constraints, exceptions)
  and the own checks (scan flush of 16 chains, reset unknowns, register file
  ports, targets, views).
- Listed misses and weaknesses:
  - One `make signoff SIGNOFF_ARGS=--record` that runs from an empty
    `build/` to its verdict in a single call has not been seen: the flow and
    views came from one call at ``184ebc2``, and the sign-off from a second
    call on that build at ``fd73532``.
  - Detailed routing of the whole block takes about an hour with 8 threads
    and a peak of 30.8 GB, over half the machine's 47 GB. The first two
    iterations route every net, and their violations are end-of-line
    keep-outs on M2 at the cells' pins.
  - The fix stage's check (flow notes, section Fix stage) prints markers of
    the router's own check near the routed nets that name no net of the
    stage (18 in the ninth pass), on wiring that the repair stage's route
    left and that sign-off's routing and DRC checks pass; why the router's
    check reports them was not looked into.
  - The fix stage's route holds the other wires as special wiring, which
    carries no non-default rule, so a new wire may pass a clock net at the
    layer's normal spacing rather than the clock rule's double spacing; no
    layout rule asks for more (reasoned, not measured).
  - Until the fix stage, every session of the flow times the nets that the
    scan stitch names after their driving instance without their wires,
    because their SPEF nodes read as instance pins; the fix stage renames
    them first, as the final stage does.
  - One mutant of all and one of the control mutants survive, and the
    check set aside one more; each is listed with its reason in
    `doc/verification.rst`.
  - The reference model has no notion of time, so the overwrite sweep gives
    it the overwriting beat before the decode result, which holds only while
    the drop comes before the first LLR; and it applies a register write at
    once, while the core takes a configuration only with no job running or
    waiting (`doc/verification.rst`, section Generation).
  - Synthesis gave 1,713 more cells than for release 1.0 after a change of
    a few gates in the estimator; where they went was not looked into.
  - Slack on paths through the SRAMs rests on their typical-only views and
    is an estimate.
- The block has about twice the cells of the plan's estimate of 50,000, for
  the reasons in `runs/trial_synthesis.rst`. NUM_CMAC = 1 would come nearer
  the estimate, but it misses the turnaround with four formats (worst 111
  cycles) and takes 6,192 cycles a symbol against the 3,500 that the
  sign-off limits hold (specification, section Sizing; `make bench-sizing`).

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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF through the repair and fix stages, the hand-off views, the whole `signoff run signoff/slrx.toml` (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`), then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; from a clean checkout the flow and views took 2 h 32 min 14 s with 8 threads on the current machine (commit ``184ebc2``, `runs/full_09.rst`), and the sign-off with `--record` and own checks on that build 29 min 5 s; `SIGNOFF_ARGS=--release` runs the release bars, which compare the figures with `runs/signoff.csv`, and the Makefile refuses `--release` with `--record`; `FLOW_ECO=0` skips the repair and fix stages and routes with ORFS's own detailed route step |
| `make bench`, `make bench-bad` | the testbench outside sign-off, every run, with a probe that counts decode results taken in the cycle of a configuration take; and its failure on a case that misses that cycle |
| `make bench-sizing` | the turnaround and workload runs at NUM_CMAC 1, 2 and 3, from a copy of the testbench that sets the parameter; the figures of the specification's section Sizing (`runs/bench_sizing.txt`) |
| `python3 scripts/turnaround_bounds.py` | the second pair's start beside the solo program and the dependence bound of a one-layer QPSK job's first beat (`runs/turnaround_bounds.txt`), about 3 minutes |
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
