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
result taken in the same cycle. The fourth full pass, on the changed RTL and
the 129.6 x 518.4 um outline, has been routed without violations, streamed,
abstracted, given its hand-off views and taken through the whole
`signoff run signoff/slrx.toml --record` (run record `runs/full_04.rst`,
`runs/signoff.csv`) with the ECO stage skipped. That run passed 25 checks,
among them equivalence and gate-level simulation on the changed RTL, DRC,
LVS, routing and IR drop, and ended SIGNOFF FAIL on small timing misses:
setup -10.3 ps at SS on four CMAC endpoints, hold -25.1 ps at FF on 151
ingest skid endpoints and -23.6 ps at SS on a scan input, 29 slew
overshoots on routed wires, clock pin slew 62.6 ps on two pins, and port
skew 65.3 ps on seven port registers. Utilization is 53.06%, just over its
band. Every miss stands in `signoff/pending`. The ECO stage then ran on the
fourth pass's routed database: its repairs took setup, hold, slew and clock
pin slew to their margins on the extracted wires, with the changed nets
estimated (+11.8 ps setup at the slow corner, +8.0 ps hold at the fast one,
391 hold buffers), but its
incremental detailed route stopped on a pin without an access point
(DRT-1231) after two whole-die iterations of 50 minutes and was stopped by
hand in its second attempt, so no ECO database exists. Six of the seven
late port registers hang on clock group buffers that the tree stage added
one level below their leaf net (`make clock-arrivals`,
`runs/clock_arrivals_04.rpt`). The ECO stage now lifts such buffers and
gives late port registers buffers of their own in a session of its own,
keeping only the edits that bring the registers nearer the mean clock
arrival on placement estimates, and routes the whole block afresh. On this
block that session keeps two edits and undoes the lifts of the six worst
registers, which would put a long wire before their group buffers, so port
skew stays open until the tree stage places those groups before balancing.
The changed stage has run to the end only on a small test block; on this
block it ran through the lifts, the repairs and the legalization and was
stopped in its detailed route for lack of time. Its full run (about 3 h 30
min) and the sign-off after it are the next step. The picture is the routed
layout of the fourth pass, without the supply straps.

## Targets and results

Figures come from the whole sign-off run of the fourth full pass (run record
`runs/full_04.rst`), recorded in `runs/signoff.csv` (60 minutes), built with
`make signoff FLOW_ECO=0 SIGNOFF_ARGS=--record` at commit ``e3b46e1`` on the
RTL of commit ``61420fd``, and from the project's own checks in the same
command on the same database. Second-pass figures (`runs/full_02.rst`, frozen
RTL) are marked 2. Timing figures rest on the kit's SRAM views, which are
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
| outline | 4:1, long axis north-south, 66,000 to 68,100 um2 | 129.6 x 518.4 um, 67,185 um2 | sign-off goals, `make targets-check` |
| utilization, routed | 52% within one point | 53.06% (miss; 52.96% in 2) | `make targets-check` |
| placed cells | about 50,000 (estimate) | 109,225, taps aside | `make targets-check` |
| SLVT share of cells | 25% | 0.87% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | -10.3 ps, 4 endpoints (miss; -68.7 ps in 2) | sign-off slack |
| hold at SS, TT and FF, func | no violation | -23.6, -11.3 and -25.1 ps, 2, 8 and 151 endpoints (miss; -3.4, -4.7 and -22.4 ps in 2) | sign-off slack |
| setup and hold in shift | no violation | setup passes; hold as in func (miss) | sign-off slack |
| register file read slack per port at SS | positive | every port, worst 91.4 ps on port 1 (26.5 ps in 2) | `make regfile-report`, `runs/regfile_ports.rpt` |
| port-register skew, clock latency | 5% of the period | 65.3 ps on 7 of 342 registers (miss; 51.4 ps in 2), mean arrival 478 ps at SS | sign-off clocks |
| clock pin slew at TT | 60 ps | 62.6 ps on 2 pins (miss; 170 ps on 345 in 2) | sign-off clocks |
| slew and capacitance | Liberty limits | slew 364.5 ps on 29 pins at SS (miss); capacitance passes (one net at 119 fF in 2) | sign-off electrical |
| static IR drop | 3% a rail | 0.71% (4.95 mV, VSS) | sign-off ir |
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
  lockup latches and port buffers, the 4:1 outline, the power grid (DRC
  clean, 0.71% drop), routing without violations, GDS, LEF and the hand-off
  views, shift-mode setup, the register file's read ports, equivalence,
  gate-level simulation and LVS, all on the changed RTL (fourth pass).
- Open (each in `signoff/pending` with its figure and cause): setup at SS
  (-10.3 ps on four CMAC accumulator endpoints, which the repair after global
  routing estimated at +0.5 ps); hold at FF (-25.1 ps on 151 ingest skid
  endpoints, met by that repair on its estimated wires) and at SS and TT on
  the scan input scan_in[0] (-23.6 ps); 29 slew overshoots on routed wires
  (worst 364.5 ps against 320 ps); clock pin slew (62.6 ps on two pins);
  port skew (65.3 ps on seven port registers, six of them under clock group
  buffers of the tree stage, which the ECO stage cannot lift without making
  them later; the fix is in the tree stage of a next pass); utilization (53.06%
  against 52% within one point, with 3,304 hold buffers). The run record of
  the fourth pass has the paths.
- The ECO stage (`make flow-eco`, between `flow-route` and `flow-final`)
  lifts the clock group buffers of late port registers and gives late port
  registers on tree leaf nets buffers of their own (`flow/eco_lift.tcl`, in a
  session between two extractions, each edit kept only where placement
  estimates bring its registers nearer the mean), then repairs clock pin
  slew, slew and load with `scan_mode` free, setup and hold at both corners
  on the extracted routed wires, and routes the whole block afresh
  (`SLRX_ECO_REROUTE=changed` keeps the wires of unchanged nets). Its
  incremental route of the changed nets ended in neither of its runs: on the
  second pass it was stopped unfinished (run record of the third pass), and
  on the fourth pass it stopped on DRT-1231 in its third iteration, after
  two whole-die iterations of 50 minutes each, restarted, and was stopped by
  hand (run record of the fourth pass). The changed stage has run to the
  end only on a small test block; on the fourth pass it ran through the
  lifts, the repairs and the legalization and was stopped in its detailed
  route; its full run (about 3 h 30 min) and the sign-off after it (about
  1 h 40 min) are the next step.
- Detailed routing still takes 2 h 51 min with 8 threads and a 38 GB peak,
  most violations on M2 at the cells' pins; fewer V1 cuts on the followpins
  and routability-driven placement are the fixes not yet tried. Placement
  crowds the north 55% of the die (unit picture `runs/place_units_04.png`).
  `make signoff` has not run from a clean checkout as one command; its
  stages add up to about seven hours with 8 threads.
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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF through the ECO stage, the hand-off views, the whole `signoff run signoff/slrx.toml` (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`), then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; it has not run from a clean checkout as one command, and the stages' times in the run records add up to about seven hours with 8 threads; `FLOW_ECO=0` skips the ECO stage |
| `make bench`, `make bench-bad` | the testbench outside sign-off, every run, with a probe that counts decode results taken in the cycle of a configuration take; and its failure on a case that misses that cycle |
| `make lint` | Verilator lint of the RTL |
| `make flow-synth`, `flow-floorplan`, `flow-global`, `flow-place`, `flow-cts`, `flow-route`, `flow-final`, `flow-gds`, `flow-abstract` | the flow stage by stage, each database in `build/flow`; a stage reruns when the content of its inputs changes |
| `make flow-eco` | the ECO stage between routing and the final stage: port register clock lifts in a session of their own, clock pin slew, slew and load with `scan_mode` free, setup and hold repair on the routed database, then a fresh route of the whole block, written to `build/flow/eco.odb` |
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
