# Lowland-SLRX

Lowland-SLRX is the sidelink slot receiver of a V2X modem, built as one flat
ASAP7 hard macro at 1.0 GHz. It writes the FFT's samples to a resource grid,
estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two layers
with MMSE weights, and sends max-log LLRs for QPSK to 256QAM to the decoder.
It also demodulates the PSCCH, detects PSFCH sequences and logs RSSI, RSRP
and PSFCH records. The RTL is SystemVerilog, and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/layout.png)

The block is not signed off, and the RTL at this commit has no finished
layout. The RTL mends two faults of the ninth pass's RTL: a one-layer QPSK
job's first LLR beat now comes 64 cycles after its decode result (108
before), since the job's first two pairs run a new duo program, and each
beat's RSSI subchannel now follows the configuration held at its grid write,
so a POOL take inside a symbol or after a core reset no longer moves the
beats that follow it. Since then the estimate store's write strobes are
registered (commit ``933ae2f``), so that the estimator's word gate has its
enable from registers. On this RTL `signoff run signoff/slrx.toml --only
lock,design,bench,coverage,mutants` passed at ``933ae2f``, and `.ci/run`
passed at ``084e06d`` (11 min 45 s).

Its layout, the eleventh pass (`runs/full_11.rst`), is not finished: `make
signoff SIGNOFF_ARGS=--record` from an empty `build/` routed the block with 0
violations, and the fix stage's repairs and route met setup (+0.7 ps at SS)
and hold (+3.0 ps at FF) on its own extraction, but the router's check around
the stage's routed nets left one corner spacing marker after every round,
moving between the same three nets, and the stage stopped (FLW-0947) with
three rounds and again with six. The final stage, the views, the whole
sign-off and the own checks did not run on this RTL. The fix stage's check
now releases the earlier rounds' nets together with each round's; a trial
of it on that build still left one marker after each of three more rounds. The last whole sign-off is the ninth
pass's, on the RTL of commit ``184ebc2`` (`runs/full_09.rst`): SIGNOFF OPEN
with only the turnaround goals open.

Each RTL change since the freeze at commit ``5be8a30`` is listed in the
specification, section RTL freeze, and the run records in `runs/` give the
story of each pass.

The picture is the routed layout of the ninth pass's final database (RTL of
commit ``184ebc2``), without the supply straps.

## Targets and results

Figures of the function come from `signoff run signoff/slrx.toml --only
lock,design,bench,coverage,mutants` on this RTL (commit ``933ae2f``). This
RTL has no finished layout, so the layout figures are the ninth pass's, on
the RTL of commit ``184ebc2`` (whole sign-off with `--record`, run record
`runs/full_09.rst`, recorded in `runs/signoff.csv`), with the eleventh pass's
own measurements where it reached them (`runs/full_11.rst`), which are the
flow's and not sign-off's. Timing figures
rest on the kit's SRAM views, which are typical only and are read at every
corner, so slack on paths through the SRAMs is an estimate (integration
notes, section Views).

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass on this RTL, with the reset checks at every port, a decode result taken in the cycle of a configuration take, a DMRS symbol overwritten 0 to 7 cycles after a decode result, and POOL takes inside a symbol and after a core reset checked against the RSSI records | sign-off bench |
| gate-level simulation, synthesized and final netlists | every run | not run on this RTL (needs its final netlist); ninth pass: pass | sign-off gatesim |
| line and branch coverage | 90% | 99.29%, 98.02% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | sign-off goals |
| turnaround, decode result to first LLR beat, worst format | 64 cycles | 64, one-layer QPSK (59 to 62 for every other format) | sign-off goals |
| equivalence with the synthesized netlist and the RTL | proved | not run on this RTL; ninth pass: pass | sign-off equiv, rtl |
| outline | 4:1, long axis north-south, 66,000 to 68,100 um2 | 130.41 x 521.64 um, 68,027 um2 (the same floorplan in both passes) | sign-off goals, `make targets-check` |
| utilization, routed | 52% within one point | ninth pass: 52.71% | `make targets-check` |
| placed cells | about 50,000 (estimate) | ninth pass: 111,598, taps aside; synthesis of this RTL: 97,949 (miss of the estimate, see Status) | `make targets-check` |
| SLVT share of cells | 25% | ninth pass: 0.61%; eleventh pass's fix stage: 1.26% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | not judged on this RTL; eleventh pass's fix-stage route: +0.7 ps at SS (ninth pass, sign-off: +30.9 ps) | sign-off slack |
| hold at SS, TT and FF, func | no violation | not judged on this RTL; eleventh pass's fix-stage route: +12.7, +8.8 and +3.0 ps (ninth pass, sign-off: +12.3, +8.1 and +3.0 ps) | sign-off slack |
| setup and hold in shift | no violation | ninth pass: setup +482.6 ps at SS, hold worst +3.0 ps at FF | sign-off slack |
| register file read slack per port at SS | positive | ninth pass: every port, worst 114.6 ps on port 3 | `make regfile-report`, `runs/regfile_ports.rpt` |
| port-register skew | 5% of the period | ninth pass: 44.2 ps at SS | sign-off clocks |
| clock latency, mean arrival of `clk` at SS | stated | ninth pass: 466 ps (342 ps at TT, 273 ps at FF) | sign-off clocks |
| clock pin slew | 60 ps | ninth pass: 50.6 ps | sign-off clocks |
| slew and capacitance | Liberty limits | ninth pass: pass | sign-off electrical |
| static IR drop | 3% a rail | ninth pass: 0.76% (5.30 mV) | sign-off ir |
| power, workload at TT | stated | ninth pass: 60.5 mW, activity of the bench run `+test=workload` on the final netlist: three full-band two-layer 256QAM PSSCH slots, a PSCCH, RSSI and RSRP records and a PSFCH slot | sign-off power |
| DRC | no class beyond a stock block's | ninth pass: pass, 0 markers of the project's layout | sign-off drc |
| routing | clean | ninth pass: pass; eleventh pass: 0 router violations after the repair stage, and 1 marker of the router's check left by the fix stage (see Status) | sign-off routing |
| LVS, grid, macros, crossings, structure | clean | ninth pass: pass | sign-off |
| scan chains flushed | 16 | ninth pass: 16 pass on the final netlist | `make scan-sim` |
| control outputs known after reset, four-state | 6 | ninth pass: 6 on the final netlist | `make reset-sim` |
| hand-off views | SS, TT, FF each from its own session | ninth pass: pass | `make views`, `make views-check` |

## Status

- Open: the fix stage of the eleventh pass stopped on one corner spacing
  marker of the router's check (M3 between `net6074` and `_054715_`, or M2
  between `_014813_` and `net6074`, in turn), which neither three nor six
  rounds of check and route removed, since each round routed only the two
  nets of its marker. The check now releases the nets of the earlier rounds
  as well; a trial of that on the same build (three more rounds, outside
  `make`) cleared that marker but left one elsewhere in each round, so the
  route still does not converge. `signoff/pending` is empty,
  since no sign-off ran on this RTL to list a failing item under.
- Not run on this RTL: the final stage, the hand-off views, the whole
  sign-off with `--record`, gate-level simulation, equivalence, the register
  file port report and the other own checks on a layout.
- Closed on this RTL by flow figures, to be judged by sign-off: setup at the
  estimator's word gate (the tenth pass's -20.0 ps at SS; after the tree of
  the eleventh pass +1.3 ps over the block, and the word gate no longer among
  the fix stage's endpoints under zero) and hold at the sequencer's SINR shift
  registers (the fix stage now puts hold buffers on a side branch where the
  endpoint has no setup room; none were needed in the eleventh pass, and a
  trial on the tenth pass's block took hold at FF to +3.0 ps with five).
- Closed on this RTL (function checks and bench): the one-layer QPSK
  turnaround (64 cycles, every format at most 64) and the RSSI subchannel
  after a configuration take inside a symbol or after a core reset
  (symbols run, checked against the observed take).
- Listed misses and weaknesses:
  - A single `make signoff SIGNOFF_ARGS=--record` from an empty `build/` to
    its verdict has not been seen; the tenth and eleventh passes' calls from
    empty stopped in the fix stage.
  - At NUM_CMAC = 1 and 3 the generator finds no solo or duo program, and
    one-layer QPSK takes 111 and 81 cycles (`make bench-sizing`); at 1 a duo
    program could not come within 84 cycles, since its 60 CMAC operations on
    one CMAC put the last group at 85 cycles or later.
  - One-layer QPSK meets the turnaround with no cycle to spare, and a second
    pair that is not ready at row 5 of the duo program (a grid write at that
    time, for example) starts in the modulo program 38 rows later.
  - The duo program is placed by list scheduling with random priorities; the
    generator's depth-first search found none within its node limit.
  - The sign-off bench has no take probe, so there the RSSI records after a
    take must only match one of the take beats its table allows; `make bench`
    checks them against the observed take (`doc/verification.rst`).
  - Detailed routing of the whole block takes about an hour with 8 threads
    and a peak of about 30.7 GB, over half the machine's 47 GB.
  - The fix stage's check printed markers of the router's own check on nets
    outside the stage in the ninth pass (18), which were not looked into.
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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF through the repair and fix stages, the hand-off views, the whole `signoff run signoff/slrx.toml` (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`), then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; from a clean checkout the flow and views took 2 h 32 min 14 s with 8 threads on the current machine (commit ``184ebc2``, `runs/full_09.rst`), and the sign-off with `--record` and own checks on that build 29 min 5 s; on the eleventh pass's RTL the flow reached the routed database of the repair stage in 1 h 47 min (`runs/full_11.rst`); `SIGNOFF_ARGS=--release` runs the release bars, which compare the figures with `runs/signoff.csv`, and the Makefile refuses `--release` with `--record`; `FLOW_ECO=0` skips the repair and fix stages and routes with ORFS's own detailed route step |
| `make bench`, `make bench-bad` | the testbench outside sign-off, every run, with a probe that counts decode results taken in the cycle of a configuration take; and its failure on a case that misses that cycle |
| `make bench-sizing` | the turnaround and workload runs at NUM_CMAC 1, 2 and 3, from a copy of the testbench that sets the parameter, with the misses of the 64-cycle limit listed; the figures of the specification's section Sizing (`runs/bench_sizing.txt`) |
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
