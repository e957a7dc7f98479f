# Lowland-SLRX

Lowland-SLRX is the sidelink slot receiver of a V2X modem, built as one flat
ASAP7 hard macro at 1.0 GHz. It writes the FFT's samples to a resource grid,
estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two layers
with MMSE weights, and sends max-log LLRs for QPSK to 256QAM to the decoder.
It also demodulates the PSCCH, detects PSFCH sequences and logs RSSI, RSRP
and PSFCH records. The RTL is SystemVerilog, and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

![placed layout](runs/place.png)

The block is not signed off. It has been built through detailed placement on
its 128 x 512 um outline. No clock tree, routed database, GDS or whole
sign-off run exists yet. The picture is the placement of CI run ``bd30480``.

## Targets and results

Figures come from commit ``bd30480``: the function figures from the CI run's
`signoff run --only lock,design,bench,coverage,mutants`, the placement
figures from the same CI run's `make flow-place` (run record
`runs/place_02.rst`).

| target | limit | measured | run |
|---|---|---|---|
| bench, bit-exact to the model | 11 runs | 11 pass | sign-off bench |
| line and branch coverage | 90% | 99.2%, 97.7% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 90%, 85% (6 survivors listed in `doc/verification.rst`) | sign-off mutants |
| cycles for a full-band two-layer symbol | 3,500 | 3,168 | bench run `test=workload` |
| turnaround, decode result to first LLR | 64 cycles | 59 | bench run `test=turnaround` |
| outline | 4:1, long axis north-south | 128 x 512 um | floorplan check |
| utilization | 52% | 52.0% | floorplan check |
| placed cells | about 50,000 (estimate) | 106,982 | floorplan check |
| worst setup slack at SS after placement | -50 ps before RTL freeze | 0 ps (TNS 0) | `make flow-place` |
| constraints and taps | clean | pass | `signoff run --early` |
| SLVT share of cells | 25% | not measured | |
| register file read slack per port at SS | positive | 386 to 450 ps, equalizer alone (not the block) | unit timing run |
| setup and hold in func and shift, SS and FF, extracted | no violation | not run | |
| static IR drop | 3% a rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

- Closed: specification, interface specification, design review table,
  reference model and its decision check, the full RTL at NUM_CMAC = 2, the
  self-checking testbench with eleven runs, coverage, mutants, the placed
  design on the designed floorplan with its floorplan check, and CI.
- Open: clock tree, routing, GDS and the whole sign-off run in both modes;
  the scan flush simulation and the four-state reset simulation; the
  project's own target scripts (SLVT share, the register file's per-port
  report on the block, port-register skew and insertion delay); hold repair;
  RTL freeze.
- The block has about twice the cells of the plan's estimate of 50,000, for
  the reasons in `runs/trial_synthesis.rst`. NUM_CMAC = 1 would come nearer
  the estimate but measured a turnaround of 84 cycles, over the limit.
- Six surviving mutants have no test yet (`doc/verification.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/gen/` with the generators of the equalizer program and the Gold jump-ahead tables |
| `tb/` | the top-level testbench and the project's own SRAM and clock-gate models |
| `model/` | the bit-exact reference model, the channel simulator and the case generator |
| `tests/cases/` | generated bench cases, and bad inputs for the floorplan check |
| `constraints/` | the SDC, read in mode func or shift |
| `flow/` | ORFS configuration and the floorplan, power grid, pin, scan and repair hooks |
| `scripts/` | the floorplan and scan plan check |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface specification, design review, verification plan, flow notes, program listing |
| `runs/` | run records and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, Python 3 with NumPy and the ASAP7 kit of the flow.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lint, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database, about 30 minutes |
| `make bench` | the testbench outside sign-off, every run |
| `make lint` | Verilator lint of the RTL |
| `make flow-synth`, `flow-floorplan`, `flow-global`, `flow-place` | the flow stage by stage, each database in `build/flow` |
| `make flow-check`, `make flow-check-bad` | the floorplan and scan plan check, and its failures on the bad cases |
| `make flow-image` | the placement picture (needs `xvfb-run`) |
| `python3 model/gen_cases.py` | regenerates `tests/cases` |
| `python3 model/check_decisions.py` | the model's decision check against transmitted bits |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.
