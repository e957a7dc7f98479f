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
result taken in the same cycle. The bench, coverage and mutants pass on the
changed RTL with the figures below; no layout of it exists yet, so the layout
figures below are of the frozen RTL. The second full pass, on the
129.6 x 518.4 um outline that 52% utilization gives, carries a fix for each
class of miss of the first pass and has been routed with no violation,
streamed, abstracted and given its hand-off views. The whole
`signoff run signoff/slrx.toml --record` on it (run record
`runs/full_02.rst`, `runs/signoff.csv`) passed 24 checks, among them DRC,
LVS, routing, IR drop and shift-mode timing, and failed on setup at SS
(-68.7 ps), hold (-22.4 ps at FF), clock pin slew and one port register's
skew, and one unbuffered net's slew. Every miss of that run is listed in
`signoff/pending`, and the rows of the first pass under which nothing failed
any more have been removed; the run has not been repeated with the new list.
A third pass (`runs/full_03.rst`) runs the new ECO stage on
the second pass's routed database: it repaired clock pin slew, the unbuffered
net, and hold at both corners by its own estimate, and routes only the
changed nets, but its detailed route did not end in the time left and was
stopped, so no sign-off figure below comes from it. A fourth pass
(`runs/full_04.rst`) on the changed RTL, with the grouping of far clock pins
and the slew repair with `scan_mode` free now ahead of routing, has run from
synthesis to the clock tree: setup -11.7 ps and hold +4.6 ps after the tree
(placement estimates), against -75.9 ps and +4.7 ps at the same point of the
second pass; it has not been routed. The picture is the routed layout of
the second pass, without the supply straps.

## Targets and results

Function figures come from `signoff run --only
lock,design,bench,coverage,mutants` on the changed RTL of commit
``61420fd`` (a later commit changes only a comment in it), which gave the same figures as the runs of commit ``56a0e28`` on the
frozen RTL, and from the whole sign-off run of the second pass. Layout figures come from the second full pass (run record
`runs/full_02.rst`), built with the flow of commit ``7ae29f7``, from the
whole sign-off run on it recorded in `runs/signoff.csv` (55 minutes), and
from the project's own checks on the same database. First-pass figures
(`runs/full_01.rst`) are marked 1.

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 12 runs | 12 pass, with the reset checks at every port | sign-off bench |
| gate-level simulation, synthesized and final netlists | every run | pass on the frozen RTL; not run on the changed RTL | sign-off gatesim |
| line and branch coverage | 90% | 99.24%, 97.80% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | sign-off goals |
| turnaround, decode result to first LLR | 64 cycles | 60 | sign-off goals |
| equivalence with the synthesized netlist and the RTL | proved | pass on the frozen RTL; not run on the changed RTL, which has no layout yet | sign-off equiv, rtl |
| outline | 4:1, long axis north-south, 66,000 to 68,100 um2 | 129.6 x 518.4 um, 67,185 um2 | sign-off goals, `make targets-check` |
| utilization, routed | 52% within one point | 52.96% (54.1% in 1) | `make targets-check` |
| placed cells | about 50,000 (estimate) | 108,725, taps aside | `make targets-check` |
| SLVT share of cells | 25% | 1.05% | `make targets-check` |
| setup at SS, func, extracted, 5% OCV | no violation | -68.7 ps, 62 endpoints (miss; -53.2 ps in 1) | sign-off slack |
| hold at SS, TT and FF, func | no violation | -3.4, -4.7 and -22.4 ps, 1, 10 and 151 endpoints (miss; -21.1 ps at FF in 1) | sign-off slack |
| setup and hold in shift | no violation | setup passes; hold as in func (miss; -515 ps setup in 1) | sign-off slack |
| register file read slack per port at SS | positive | every port, worst 26.5 ps on port 1 (-53.2 ps in 1) | `make regfile-report`, `runs/regfile_ports.rpt` |
| port-register skew, clock latency | 5% of the period | 51.4 ps on one of 707 registers (miss), mean arrival 458 ps at SS | sign-off clocks |
| clock pin slew at TT | 60 ps | 170 ps on 345 pins (miss; 214 ps on 49 in 1) | sign-off clocks |
| slew and capacitance | Liberty limits | 75 pins over, one net (miss; 96 in 1) | sign-off electrical |
| static IR drop | 3% a rail | 0.76% (5.3 mV) | sign-off ir |
| power, workload at TT | stated | 60.3 mW | sign-off power |
| DRC | no class beyond a stock block's | pass (two grid rules in 1) | sign-off drc |
| LVS, routing, grid, macros, crossings, structure | clean | pass | sign-off |
| scan chains flushed | 16 | 16 pass on the final netlist | `make scan-sim` |
| control outputs known after reset, four-state | 6 | 6 on the final netlist | `make reset-sim` |
| hand-off views | SS, TT, FF each from its own session | pass | `make views`, `make views-check` |

## Status

- Closed: specification, interface specification, integration notes,
  design review table, reference model and its decision check, the RTL
  at NUM_CMAC = 2 with one change after the freeze, the self-checking
  testbench with twelve runs and reset checks at every port, coverage, mutants, CI, the floorplan and its check,
  scan insertion with 16 chains, lockup latches and port buffers, the 4:1
  outline at 52.96% routed, the power grid (DRC clean, 0.76% drop), routing
  without violations, GDS, LEF and the hand-off views, shift-mode timing, the
  register file's read ports, equivalence, gate-level simulation and LVS
  (the last three on the frozen RTL).
- Open (each in `signoff/pending` with its figure and cause): setup at SS on
  the paths from the `dec_valid` input into `u_control` (-68.7 ps), which
  cross about 140 um from the east-edge pin and 16 levels of logic, most of
  them in the same-cycle use of a taken result by the configuration take
  (`core_idle`); the RTL change of commit ``61420fd`` removes that use,
  and its effect on timing is measured only by the next full pass; hold at
  FF (-22.4 ps, 151 endpoints), which the flow's hold repair at global routing
  read as met through its parasitics; clock pin slew (170 ps), on leaf nets of
  the ingest skid gates whose registers spread over up to 150 um along the
  sample pins; one register's port skew (51.4 ps against 50 ps); one NAND2x1
  net that is constant in the flow's mode and so never repaired. The
  second pass's run record has the paths; the third pass's record has what
  the ECO stage did about them.
- The ECO stage (`make flow-eco`, between `flow-route` and `flow-final`)
  repairs clock pin slew, slew and load with `scan_mode` free, setup and hold
  on the routed database and routes only the nets that it changed. On this
  block its repairs ran in 13 minutes; its detailed route still sweeps every
  region in each of its first three passes (the first took 48 minutes), and one pin
  without an access point restarted it, so it was stopped in the third
  pass. The stage now finds such pins before routing; that check ran only
  on a small design of the platform. Sizing on the routed wires gained
  nothing on the `dec_valid` paths, and delaying their capture clocks found
  no room for hold, so their fix is the RTL change above (run record of the
  third pass).
- The fourth pass, on the changed RTL with the clock grouping and the slew
  repair with `scan_mode` free moved ahead of routing, has reached the clock
  tree (run record `runs/full_04.rst`); routing, the ECO stage, the final
  stage, the views and sign-off are still to run on it.
- Detailed routing still takes about 3 hours with 8 threads and 39 GB, most
  violations on M2 at the cells' pins. Placement crowds the north 60% of the
  die (unit picture `runs/place_units_02.png`).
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
| `make signoff` | every result from a clean checkout: the flow to GDS and LEF through the ECO stage, the hand-off views, the whole `signoff run signoff/slrx.toml` (`SIGNOFF_ARGS=--record` records `runs/signoff.csv`), then the project's own checks (`scan-sim`, `reset-sim`, `regfile-report`, `targets-check`, `views-check`); an own check that misses passes only when `signoff/pending` lists its key; it has not run end to end as one command, and the stages' times in the run records add up to about nine hours with 8 threads |
| `make bench`, `make bench-bad` | the testbench outside sign-off, every run, with a probe that counts decode results taken in the cycle of a configuration take; and its failure on a case that misses that cycle |
| `make lint` | Verilator lint of the RTL |
| `make flow-synth`, `flow-floorplan`, `flow-global`, `flow-place`, `flow-cts`, `flow-route`, `flow-final`, `flow-gds`, `flow-abstract` | the flow stage by stage, each database in `build/flow`; a stage reruns when the content of its inputs changes |
| `make flow-eco` | the ECO stage between routing and the final stage: clock pin slew, slew and load with `scan_mode` free, setup and hold repair on the routed database, then routing of the changed nets only, written to `build/flow/eco.odb` |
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
