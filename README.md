# Lowland-SLRX

Lowland-SLRX is the sidelink slot receiver of a V2X modem, built as one flat
ASAP7 hard macro at 1.0 GHz. It writes the FFT's samples to a resource grid,
estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two layers
with MMSE weights, and sends max-log LLRs for QPSK to 256QAM to the decoder.
It also demodulates the PSCCH, detects PSFCH sequences and logs RSSI, RSRP
and PSFCH records. The RTL is SystemVerilog, and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/layout.png)

The block is not signed off. The RTL at this commit has one layout, the
twelfth pass (`runs/full_12.rst`), whose whole sign-off run with `--record`
ended SIGNOFF FAIL with three open items, each listed in `signoff/pending`:
setup at SS (-22.3 ps on 60 estimate loader registers, behind a slew buffer
that the fix stage put on a 123-load net), 15 corner spacing markers of the
router's rules on M2 and M3 left by the fix stage's route, and two of them
found by DRC. The two routing and DRC rows were added after that run, which
is why its verdict is FAIL and not OPEN; everything else passed, including
hold at every corner, equivalence, gate-level simulation, LVS, IR drop and
the turnaround goals.

This RTL mends the one-layer QPSK turnaround: the first LLR beat comes 64
cycles after the decode result with two, three or four DMRS symbols and with
RSRP on or off (110 before with three or four, or with RSRP on), because the
estimator now writes the first two pairs before the first group's other DMRS
symbols and the RSRP squarer buffers four reads. It keeps the earlier RSSI
subchannel rule and the registered estimate store strobes. At NUM_CMAC = 1
one-layer QPSK still takes 111 cycles against that value's 84, so `make
bench-sizing` fails (specification, section Sizing).

`.ci/run` with an empty HOME on a fresh clone passed at ``8c5307e`` in 15 min
20 s.

Each RTL change since the freeze at commit ``5be8a30`` is listed in the
specification, section RTL freeze, and the run records in `runs/` give the
story of each pass.

The picture is the routed layout of the twelfth pass's final database,
without the supply straps.

## Targets and results

Every figure comes from the twelfth pass at this RTL (commit ``26960bc``;
flow at ``66919c1``, run record `runs/full_12.rst`): the whole sign-off run
with `--record` (`runs/signoff.csv`) and the own checks of the same `make
signoff` call, except the function figures, which `signoff run --only
lock,design,bench,coverage,mutants` gave at ``1775cf0`` and the whole run
repeated. Timing figures rest on the kit's SRAM views, which are typical
only and are read at every corner, so slack on paths through the SRAMs is an
estimate (integration notes, section Views).

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass, with the reset checks at every port, a decode result taken in the cycle of a configuration take, a DMRS symbol overwritten 0 to 7 cycles after a decode result, POOL takes inside a symbol and after a core reset checked against the RSSI records, and the turnaround of every format with 2, 3 and 4 DMRS symbols and RSRP off and on | sign-off bench |
| gate-level simulation, synthesized and final netlists | every run | pass, 12 runs on each netlist from four initial states | sign-off gatesim |
| line and branch coverage | 90% | 99.29%, 98.03% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | sign-off goals |
| turnaround, decode result to first LLR beat, worst format | 64 cycles | 64, one-layer QPSK with any DMRS count and RSRP setting (59 to 62 for every other format) | sign-off goals |
| turnaround at NUM_CMAC = 1 (sizing) | 84 cycles | 111, one-layer QPSK (miss, see Status) | `make bench-sizing` |
| equivalence with the synthesized netlist and the RTL | proved | pass | sign-off equiv, rtl |
| outline | 4:1, long axis north-south, 66,000 to 68,100 um2 | 130.41 x 521.64 um, 68,027 um2 | sign-off goals, `make targets-check` |
| utilization, routed | 52% within one point | 52.20% | `make targets-check` |
| placed cells | about 50,000 (estimate) | 106,336; synthesis 98,206 (miss of the estimate, see Status) | sign-off size |
| SLVT share of cells | 25% | 1.09% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | -22.3 ps, 60 of 26,072 endpoints (open, see Status); TT +136.3 ps, FF +188.9 ps | sign-off slack |
| hold at SS, TT and FF, func | no violation | +16.0, +9.0 and +2.3 ps | sign-off slack |
| setup and hold in shift | no violation | setup +271.2 ps at SS, hold worst +2.3 ps at FF | sign-off slack |
| register file read slack per port at SS | positive | every port, worst 23.6 ps on port 0 | `make regfile-report`, `runs/regfile_ports.rpt` |
| port-register skew | 5% of the period | 39.9 ps at SS | sign-off clocks |
| clock latency, mean arrival of `clk` at SS | stated | 438 ps (324 ps at TT, 259 ps at FF) | sign-off clocks |
| clock pin slew | 60 ps | 44.9 ps | sign-off clocks |
| slew and capacitance | Liberty limits | pass | sign-off electrical |
| static IR drop | 3% a rail | 1.14% (7.95 mV, VSS) | sign-off ir |
| power, workload at TT | stated | 60.6 mW, activity of the bench run `+test=workload` on the final netlist: three full-band two-layer 256QAM PSSCH slots, a PSCCH, RSSI and RSRP records and a PSFCH slot | sign-off power |
| DRC | no class beyond a stock block's | 2 corner-to-corner spacing markers (M2.S.6, M3.S.6) in the 149 of 742 windows the deck ran on (open) | sign-off drc |
| routing | clean | 15 corner spacing markers on M2 and M3 (open) | sign-off routing |
| LVS, grid, macros, crossings, structure, placement | clean | pass | sign-off |
| scan chains flushed | 16 | 16 pass on the final netlist | `make scan-sim` |
| control outputs known after reset, four-state | 6 | pass on the final netlist | `make reset-sim` |
| hand-off views | SS, TT, FF each from its own session | pass | `make views`, `make views-check` |

## Status

- Open, in `signoff/pending`, from the twelfth pass's sign-off:
  - Setup at SS, -22.3 ps on 60 of the estimate loader's buffer registers.
    The fix stage's slew repair put one BUFx4f (`eco_fix_slew_18`) on all
    123 loads of `net7401` in place of their BUFx24 driver. Routed, it adds
    101.5 ps; the stage's estimate before its route read +12.7 ps. A slew
    buffer sized for its load is the next attempt and has not been made.
  - 15 corner spacing markers of the router's rules on M2 and M3, 9 of them
    at the slew buffer net `eco_fix_slew_6_net` among the estimate store's
    read nets at an SRAM's pins, and two of them found by DRC too. The fix
    stage routes the nets it changes with every other wire held, and the
    router checks no corner spacing at a held wire. More rounds of check and
    route, releasing neighbours, and routing obstructions at the markers
    were tried and dropped (`doc/flow.rst`, section Fix stage); the stage now
    runs one round and leaves the markers to sign-off.
  - The recorded run ended SIGNOFF FAIL, because the routing and DRC rows
    were added after it; its items are exactly those rows and the setup row.
- Open outside sign-off: at NUM_CMAC = 1 one-layer QPSK takes 111 cycles
  against the 84 that this value is held to, so `make bench-sizing` fails.
  No duo program exists at 1, and one with the present operations could not
  come below 85 cycles (specification, section Sizing); a mend needs fewer
  operations for a one-layer job's first two pairs.
- Not done: a single `make signoff` call from an empty `build/` to the
  verdict. The twelfth pass's first call was stopped in the fix stage, whose
  rounds were then run by hand with the stage's own commands, and a second
  call ran the final stage, the views, sign-off and the own checks
  (`runs/full_12.rst`). DRC ran on 149 of the die's 742 windows, as the
  command samples them.
- Listed misses and weaknesses:
  - One-layer QPSK meets the turnaround with no cycle to spare, and a second
    pair that is not ready at row 5 of the duo program (a grid write at that
    time, for example) starts in the modulo program 38 rows later.
  - The turnaround run has no slot with PSFCH, which places the DMRS symbols
    differently, and measures RSSI only together with RSRP.
  - The duo program is placed by list scheduling with random priorities; the
    generator's depth-first search found none within its node limit.
  - The sign-off bench has no take probe, so there the RSSI records after a
    take must only match one of the take beats its table allows; `make bench`
    checks them against the observed take (`doc/verification.rst`).
  - Sign-off reads no figure from a bench run that fails, so a turnaround
    miss shows there as a missing figure rather than its value.
  - Detailed routing of the whole block takes about an hour with 8 threads
    and a peak of about 30 GB, over half the machine's 47 GB.
  - The fix stage's check prints markers of the router's own check on nets
    outside the stage (220 in the twelfth pass), which were not looked into;
    sign-off's routing check reported none of them.
  - The fix stage's route holds the other wires as special wiring, which
    carries no non-default rule, so a new wire may pass a clock net at the
    layer's normal spacing (reasoned, not measured).
  - One control mutant survives (the RSSI write of last_result,
    unobservable), and the check set one more aside (`doc/verification.rst`).
  - The reference model has no notion of time: the overwrite sweep gives it
    the overwriting beat before the decode result, it applies a register
    write at once while the core takes a configuration only with no job
    running or waiting, and the RSSI take cases tell it the take beat.
  - Slack on paths through the SRAMs rests on their typical-only views and
    is an estimate.
- The block has about twice the cells of the plan's estimate of 50,000, for
  the reasons in `runs/trial_synthesis.rst`. NUM_CMAC = 1 would come nearer
  the estimate, but it misses the turnaround (111 cycles) and takes 6,192
  cycles a symbol against the 3,500 that the sign-off limits hold
  (specification, section Sizing; `make bench-sizing`).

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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF through the repair and fix stages, the hand-off views, the whole `signoff run signoff/slrx.toml` (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`), then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; from a clean checkout the flow and views took 2 h 32 min 14 s with 8 threads on the current machine (commit ``184ebc2``, `runs/full_09.rst`), and the sign-off with `--record` and own checks on that build 29 min 5 s; in the twelfth pass the flow reached the repair stage's routed database in 2 h 10 min, and the final stage, views, sign-off and own checks took 61 min (`runs/full_12.rst`); `SIGNOFF_ARGS=--release` runs the release bars, which compare the figures with `runs/signoff.csv`, and the Makefile refuses `--release` with `--record`; `FLOW_ECO=0` skips the repair and fix stages and routes with ORFS's own detailed route step |
| `make bench`, `make bench-bad` | the testbench outside sign-off, every run, with a probe that counts decode results taken in the cycle of a configuration take; and its failure on a case that misses that cycle |
| `make bench-sizing` | the turnaround and workload runs at NUM_CMAC 1, 2 and 3, from a copy of the testbench that sets the parameter, with the misses of the 64-cycle limit listed at 2 and 3 and a failure on any turnaround above 84 cycles at 1; the figures of the specification's section Sizing (`runs/bench_sizing.txt`) |
| `python3 rtl/gen/eq_program.py` | regenerates the equalizer program ROM, its package and the program listing, about 2 minutes |
| `make lint` | Verilator lint of the RTL |
| `make flow-synth`, `flow-floorplan`, `flow-global`, `flow-place`, `flow-cts`, `flow-grt`, `flow-final`, `flow-gds`, `flow-abstract` | the flow stage by stage, each database in `build/flow`; a stage reruns when the content of its inputs changes; `flow-grt` ends with the global route and its repairs |
| `make flow-eco` | the repair stage between the global route and the fix stage: port register clock lifts in a session of their own, clock pin slew, slew and load with `scan_mode` free, setup and hold repair on the global router's estimates, and the detailed route of the whole block, written to `build/flow/eco_routed.odb` |
| `make flow-eco-fix` | the fix stage on the routed block, timed at SS, TT and FF on its extraction: threshold swaps for setup, hold and slew, then hold buffers and slew buffers where no swap is left, in the flow mode and (hold at scan inputs only) in shift mode, and the route of the nets that they change, with every other wire held; then the detailed router's own check around those nets, in a session of its own, and one route of both nets of each marker, after which the markers left are printed for sign-off to judge; written to `build/flow/eco.odb`, which the final stage reads |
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
