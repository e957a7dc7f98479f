Lowland-SLRX physical flow
==========================

The block is built with OpenROAD-flow-scripts (ORFS) on the ASAP7 kit. The
project keeps its settings in ``flow/config.mk`` (common settings) and one
file a stage (``flow/synth.mk``, ``floorplan.mk``, ``place.mk``, ``cts.mk``,
``route.mk``), and its own floorplan, power
grid, pin, scan and repair steps as Tcl hooks in ``flow/``. The constraints
are one SDC file, ``constraints/slrx.sdc``, read in the mode that the variable
``SLRX_MODE`` names. ``flow/flow.mk`` runs the ORFS Makefile one stage at a
time and copies each stage's database to ``build/flow``.

Stages
------

Each target rebuilds its stage when the content of the stage's scripts, its
settings file, the common settings or the SDC has changed since its database
was built, and the stages after it follow. Synthesis reads the RTL, its file
list and ``flow/synth.mk`` only, and the floorplan copies the current SDC
over the one that synthesis kept, so a change of constraints does not
synthesize again. The checksums of a stage's inputs are kept in
``build/flow/<stage>.inputs``, which is rewritten only when a checksum
differs, so a kept build folder survives a fresh checkout. ORFS writes its own results, logs and reports under
``build/flow/results``, ``build/flow/logs`` and ``build/flow/reports``.

.. list-table::
   :header-rows: 1

   * - target
     - output
     - project scripts
   * - ``flow-synth``
     - ``build/flow/synth.odb``
     - ``flow/synth.mk``
   * - ``flow-floorplan``
     - ``build/flow/floorplan.odb``
     - ``flow/scan_swap.tcl``, ``flow/macros.tcl``, ``flow/pdn.tcl``
   * - ``flow-global``
     - ``build/flow/global.odb``
     - ``flow/pins.tcl``, ``flow/scan_stitch.tcl``, ``flow/legalize.tcl``
   * - ``flow-place``
     - ``build/flow/place.odb``
     - ``flow/place_repair.tcl``
   * - ``flow-cts``
     - ``build/flow/cts.odb``
     - ``flow/pre_cts.tcl``, ``flow/post_cts.tcl``, ``flow/clock_balance.tcl``,
       ``flow/clock_groups.tcl``
   * - ``flow-grt``
     - ``build/flow/grt.odb``
     - ``flow/global_route.tcl``
   * - ``flow-eco``
     - ``build/flow/eco_routed.odb``
     - ``flow/eco_extract.tcl``, ``flow/eco_lift.tcl``, ``flow/eco_session.tcl``,
       ``flow/eco_clock.tcl``, ``flow/eco.tcl``, ``flow/eco_detail.tcl``,
       ``flow/clock_groups.tcl``
   * - ``flow-eco-fix``
     - ``build/flow/eco.odb``
     - ``flow/eco_fix.tcl``, ``flow/eco_route.tcl``, ``flow/eco_check.tcl``,
       ``flow/eco_detail.tcl``, ``flow/eco_hold.tcl``, ``flow/eco_extract.tcl``,
       ``flow/eco_session.tcl``
   * - ``flow-final``
     - ``build/flow/final.odb``
     - ``flow/final_report.tcl``
   * - ``flow-gds``
     - ``build/flow/results/asap7/slrx/base/6_final.gds``
     -
   * - ``flow-abstract``
     - ``build/flow/results/asap7/slrx/base/slrx.lef``
     -
   * - ``flow-check``
     - pass or fail
     - ``scripts/check_floorplan.tcl``
   * - ``flow-check-bad``
     - the check's failures on the bad cases
     - ``tests/cases/floorplan/*.tcl``
   * - ``flow-image``
     - ``build/flow/place.png``
     - ``flow/placement_image.tcl``, ``flow/placement_view.tcl``
   * - ``flow-unit-image``
     - ``build/flow/place_units.png`` and ``.txt``
     - ``flow/unit_view.tcl``

``flow-global`` ends with global placement and the stitched chains, and
writes a legalized copy without repair for the checks that CI runs.
``flow-place`` continues from the same global placement with repair and
legalization. The RTL file list is read from ``design.json``. ``DESIGN_JSON``,
``FLOW_THREADS`` (8 by default) and ``FLOW_CHECK_DB`` (the database that
``flow-check`` reads, ``build/flow/global.odb`` by default) may be set on the
make command line.

Synthesis
---------

Yosys reads the SystemVerilog through slang and maps flat at the slow (WC)
corner. The adder map is left empty and the generic ABC pass inside ``synth``
is skipped (``SYNTH_ARGS = -noabc``), so that ORFS's own ABC pass maps the
arithmetic against the 1000 ps clock. That pass uses ORFS's area script
(``ABC_AREA = 1``), which maps for delay in one pass. On the RTL it took 4
minutes where the speed script took 7, and it gave fewer cells and less
negative slack before placement. The program and seed tables are constant
ROMs of up to 128 x 36 bits, which map to logic, so the memory size guard is
raised to 8,192 bits.

LVT is the base threshold. Synthesis and the floorplan repair may use LVT
cells only, and repair from placement on may also use SLVT. RVT is loaded
because the SDC's port driver, BUFx2_ASAP7_75t_R, is an RVT cell, and only the
threshold swaps on the routed block place RVT cells, to slow hold paths. The platform
overwrites ``DONT_USE_CELLS``, so ``flow/flow.mk`` gives it on the command line
of each stage. It always holds the platform's list without the scan
flip-flops, every RVT cell, and DFFHQx4 and DFFLQx4, which have no scan
equivalent. Synthesis and the floorplan add the SDF cells and every SLVT cell.

Timing is analysed in two corners, slow (SS, 0.63 V, 100 C) and fast (FF).
The SRAM views are typical only and are read in both.

Constraints
-----------

The SDC is in ps and fF. ``SLRX_MODE`` selects the mode.

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - cfg_clk
     - scan_en
     - scan_mode
     - read by
   * - func
     - 1000 ps
     - 4000 ps
     - 0
     - 0
     - sign-off
   * - shift
     - 10000 ps
     - 10000 ps
     - 1
     - 1
     - sign-off
   * - flow
     - 1000 ps
     - 4000 ps
     - free
     - 0
     - the ORFS flow

The flow mode leaves scan_en free, so that repair sees the scan paths and
fixes their hold. Its setup from scan_en is false, because scan_en never
switches at the core rate. Every other constraint is the same in all three
modes.

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), which is the ideal clock edge before the tree is built.
The scan ports, which the specification gives no budget, are timed against
the clock of their chain with 300 ps outside the block in both directions. In
the func and flow modes each reset input is sampled as data by the two-stage
synchronizer of its domain, so only the wire to the first stage is bounded,
to 1000 ps. In shift mode the synchronizers are bypassed and the tester drives
every flip-flop's reset, and the ready and acknowledge gating, through the
reset ports. There the inputs are bounded to the 10 ns shift cycle less the
300 ps that the tester takes, as for the scan ports, so the reset
distribution and csr_rdata, which follows cfg_rst_n without a clock edge in
that mode, are timed against the shift cycle. No reset input has a hold
check. Crossings between clk and cfg_clk
are bounded to 1000 ps in both directions, with no hold check. Every cell and
net is derated by 5% early and late, and the SRAMs by 10%.

Floorplan
---------

The outline is set by ``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``.
It keeps the specification's 4:1 shape and 2 um core inset. The second to
fourth passes used 129.6 x 518.4 um, sized for 52% utilization of the area
placed at RTL freeze, with a core of 64,515 um2 after ORFS snapped it to the
site grid (0.054 x 0.270 um); the fourth pass came to 53.18% after its ECO
stage. From the fifth pass the outline is 130.41 x 521.64 um, the largest
4:1 outline on the grid inside the specification's die area band
(specification, section Floorplan), with a core from (2.052, 2.160) to
(128.358, 519.480) um, 1,916 rows and 65,341 um2. The first full pass ran on
128 x 512 um, where the same cells came to 54.1% after routing.

``flow/macros.tcl`` places every macro from queries: the core's south-west
corner, each macro's size from its LEF, and three channel widths, the grid
channel (11 um), the estimator band (13.95 um) and the offset of the history
ring from the west grid column (5.58 um). x is snapped up to the site grid and
y to a multiple of 2.16 um. That is the least common multiple of the row
height (0.27 um) and the M4 track pitch (0.048 um), so each macro starts on a
row boundary, and its M4 pins, which lie at 0.012 + 0.048 k um inside the
macro, fall on the M4 tracks. The two grid SRAMs of a column stand one above
the other on the next such multiple, the estimate SRAMs 86.4 um apart, and
the history ring on the highest multiple that keeps it inside the core. The
script finds each macro by its master and the ``u_ramN`` or ``u_ring``
wrapper in its name, and stops if a macro is missing or left over.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - x (um)
     - y (um)
     - orientation
   * - G0
     - u_grid/u_ram0/u_macro
     - 2.052 to 22.382
     - 2.160 to 168.760
     - MY
   * - G1
     - u_grid/u_ram1/u_macro
     - 2.052 to 22.382
     - 170.640 to 337.240
     - MY
   * - G2
     - u_grid/u_ram2/u_macro
     - 33.372 to 53.702
     - 2.160 to 168.760
     - R0
   * - G3
     - u_grid/u_ram3/u_macro
     - 33.372 to 53.702
     - 170.640 to 337.240
     - R0
   * - E0
     - u_est_store/u_ram0/u_macro
     - 67.662 to 84.382
     - 2.160 to 86.160
     - MY
   * - E1
     - u_est_store/u_ram1/u_macro
     - 67.662 to 84.382
     - 88.560 to 172.560
     - MY
   * - E2
     - u_est_store/u_ram2/u_macro
     - 67.662 to 84.382
     - 174.960 to 258.960
     - MY
   * - E3
     - u_est_store/u_ram3/u_macro
     - 67.662 to 84.382
     - 261.360 to 345.360
     - MY
   * - history ring
     - u_sensing/u_ring/u_macro
     - 27.972 to 36.332
     - 473.040 to 515.040
     - MY

The grid channel is 10.99 um wide, the estimator band 13.96 um and the
equalizer band 43.17 um. The history ring stands in the sensing part of the
north region, mirrored so that its pins face east into the sensing logic.

The tap script cuts the rows 2 um around every macro (``MACRO_ROWS_HALO_X``
and ``_Y``) and puts a tap cell at both ends of every row segment and every
25 um along it, so the rows of the grid channel and the estimator band are
tapped. Beyond the halo on each pin side, a soft blockage 1 um wide keeps
global placement out and lets legalization use the strip for hold buffers.
Five BUFx2 (0.073 um2 each) on every SRAM input need 19 um2 beside a grid SRAM
(53 inputs), 51 um2 beside an estimate SRAM (139 inputs) and 16 um2 beside the
ring (43 inputs), where the strips give 167, 84 and 42 um2.

Pins
----

``flow/pins.tcl`` constrains each interface to a range of its edge, and the
ORFS pin placer orders the pins after a first global placement. West and east
pins use M4 and M6, north pins M5 and M7. The ranges come from the die and the
macros: the samples from 20 um below to 80 um above the middle of the grid
columns, the decode results from 1 um above the estimate SRAMs, the LLRs and
the core clock from the die's mid-height (259 um), and the test ports to 4 um
short of the east corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - range (um)
   * - smp_*
     - west
     - y 150 to 250
   * - dec_*
     - east
     - y 346 to 400
   * - llr_*
     - east
     - y 205 to 253
   * - clk, rst_n
     - east
     - y 255 to 263
   * - csr_*, cfg_clk, cfg_rst_n
     - north
     - x 4 to 32
   * - rec_*
     - north
     - x 38 to 62
   * - scan_*
     - north
     - x 64 to 126

Power grid
----------

``flow/pdn.tcl`` builds one grid for VDD and VSS. The M9 straps are the
block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - 0.544
     - 0.48
     - 10.8
     - 2.0
   * - M8
     - horizontal
     - 1.6
     - 2.0
     - 21.6
     - 4.0
   * - M9
     - vertical
     - 1.6
     - 2.0
     - 21.6
     - 4.0

The M1 and M2 rails of a row overlap along their whole length. pdngen's
default array joined them with a V1 cut every 0.036 um, 4.3 million cuts over
the core, which every window of the detailed router loads and checks. From the
fifth pass the cuts are 0.54 um apart (about 290,000). At 60 mW a rail carries
less than 1 uA per micron, so the drop on M1 (70 ohm/um) between two cuts is a
few microvolts.

M2 connects to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9, each where
two straps cross. The first full pass had no M7 straps and joined M8 to M5
through stacked vias, whose M6 pads were as tall as the 1.6 um M8 straps and
broke the 640 nm maximum width of M6 (M6.W.2, 1,152 markers over the die in
the flow's KLayout deck on that grid, none on this one). pdngen's default via
arrays above M5 break the cut spacing rules, so the arrays use a cut pitch of
0.078 um (V6, V7) and 0.114 um (V8). The 0.544 um M7 width is one full cut
class of V6. Every V5, V6 and V7 array of the grid is flagged by the deck's
rules V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2, which flag any cut narrower
than its strap; sign-off counts those rules among the ones that stock blocks
break and does not judge them. The M5 straps run across every SRAM and connect to its M4 supply pins.
The platform gives M8 and M9 no resistance, so ``flow/final_report.tcl`` sets
them before the final report's drop analysis.

Scan
----

``flow/scan_swap.tcl`` runs at the end of the floorplan step, after the
floorplan's timing repair. It replaces every DFFHQN flip-flop with an SDFHx1
of the same threshold under the same name, keeps D, CLK and QN on their nets
and leaves SE and SI open. It stops on any other sequential cell than the
SRAMs and the clock gates.

``flow/scan_stitch.tcl`` runs after global placement. It takes each scan
flip-flop's clock from the timer, splits the clk flip-flops into 15 slices of
equal count from west to east, and puts the cfg_clk flip-flops in chain 15.
Each chain runs south through the west half of its slice and back north
through the east half, so it starts near the north pins. Along that path the
flip-flops of one clock net (the core clock or one clock gate's output) are
taken together, in the order in which each net first appears, so a chain
changes clock branch only where one net's flip-flops end. At each such change
the stitch inserts a lockup latch (DLLx1_ASAP7_75t_L, named
``scan_lockup_<chain>_<n>``) clocked by the launching flip-flop's clock net.
The latch is transparent while that clock is low, so the next flip-flop has
half a shift cycle of hold margin whatever the skew between the two branches.
In a clock tree trial without the latches, 2,184 scan inputs missed hold by up
to 94 ps at FF, because neighbouring flip-flops hung on different gated
branches. The first full pass has 378 latches on the 16 chains, which the
sign-off configuration allows as latches. If a chain
would end on a synchronizer's first stage, which is a flip-flop fed through
buffers and inverters only by an input port or a register of the other clock,
the last other flip-flop is moved to the end. ORFS buffers the ports before the stitch, when the scan inputs drive
nothing, so the stitch gives every scan port a BUFx2 of its own beside its
pin (``scan_in_buffer_<k>`` and ``scan_out_buffer_<k>``). The tie cell and
port buffer that drove each scan output in the RTL are removed. The scan enable reaches the SE pins through
a tree that follows the chains, a BUFx2 for every 24 flip-flops placed among
them and a BUFx4 for every chain.

SDFHx1 has only an inverted output, so every stage inverts. A bit shifted in
at scan_in[k] leaves scan_out[k] after n edges inverted n times, where n is
the chain's length. The stitch writes the chains to
``build/flow/results/asap7/slrx/base/scan_chains.txt``, one line a chain with
its number, its length and its flip-flops from scan_in to scan_out.

Placement and repair
--------------------

Global placement is timing-driven at a target density of 0.50, with one
timing reweighting at 25% overflow. The cells fill about 30% of the core
outside the macros, and at 0.60 the first full pass packed them at the north
end while the band east of the estimate SRAMs stayed nearly empty. At the default points (63% and 19%) the
first ``repair_design`` ran for 9 minutes on the clumped placement. The
routability mode is off, because it took 17 minutes of a 38-minute placement
in a trial, and congestion is judged at global routing instead. ORFS buffers
the ports and runs ``repair_design`` after global placement.
``flow/place_repair.tcl`` repairs setup on the legal placement, for the worst
5% of the violating endpoints, and places the changed cells again. Hold is
repaired after the clock tree, with a margin of 5 ps on top of the 10 ps hold
uncertainty in the constraints. ORFS's metric reports
are skipped (``SKIP_REPORT_METRICS``), which saves about two minutes a stage.

Clock tree
----------

The core clock is one tree from its pin on the east edge, built of
BUFx12_ASAP7_75t_L. ``flow/pre_cts.tcl`` estimates clock wires on M5 and M6,
where the tree is routed, and takes the SRAM clock pins off the clock net, so
that the tree builder does not give them a macro tree of their own clocked
ahead of the flip-flops. After the tree, ``flow/post_cts.tcl`` finds for each SRAM
the nearest leaf buffer that hangs, through buffers and inverters only, below
the SRAM's own clock net, so that no SRAM is clocked behind a clock gate. The
SRAM clock pin is a heavy load, so it gets a BUFx12 of its own, placed 3 um
outside the macro beside the pin and fed from the net above that leaf buffer.
In a trial that hung the pins on the leaf nets themselves, the pins saw a
188 ps slew at FF and the SRAM clocks arrived up to 127 ps after the
flip-flops that write them, which left 450 SRAM inputs short of hold by up to
130 ps. With the buffers the worst was 55 ps. The tree builder is given
``-distance_between_buffers 50``, so that long wires are buffered while the
tree is built and balanced. In the first full pass the repair of long clock
wires added two buffers to CMAC 0's branch after balancing, which put 125 ps
between that branch and the register file's.

The tree builder balances the branches behind clock gates against the
ungated registers only coarsely. ``flow/clock_balance.tcl`` then times the
tree at both corners, takes the mean arrival of the ungated registers of each
clock as the target, and puts BUFx2 buffers (about 20 ps each at SS) ahead of
the clock pin of every gate whose registers arrive more than 12 ps early, in
up to three rounds. A delay ahead of the gate moves its whole branch and also
gives its enable the same time more. In the second pass it added 74 buffers,
for up to 62 ps. A trial that also delayed every early leaf buffer against
the 90th percentile of its clock added 1,645 buffers in three rounds, and the
spread of the register arrivals did not narrow, because a BUFx2 ahead of a
BUFx12 adds more than its estimate, so that step was dropped.

The hook then sets ``clock_tree_built`` and reads the SDC again so that the
port delays count from the mean clock arrival. It groups the pins of every
clock net with a register or clock gate pin over 50 ps at the slow corner
(placement estimate) under BUFx12 buffers of their own, groups at most 30 um
wide and tall (``flow/clock_groups.tcl``, which the ECO stage shares): in the
second pass the leaf nets of the ingest skid gates ran up to 150 um and their
far pins saw 170 ps at TT after routing, against 60 ps. It then repairs slew
and load (``repair_design``) after every step that added or rewired cells
since placement, with ``scan_mode`` free, because the flow mode holds it at 0,
under which the reset bypass select is constant and no repair saw the nets
that it drives, and repairs setup and then hold. Setup repair stops after 400
moves, because it spent over a thousand moves on one clock gate enable
without changing its slack. Hold repair stops when it has added 6% to the
cell count. ORFS's own repair after the tree is skipped
(``SKIP_CTS_REPAIR_TIMING``). Its repair at global routing runs, with
global-route parasitics, but ``flow/global_route.tcl`` bounds its setup
repair in the same way and its hold repair at 2%.

Gate cloning is off in every repair (``SKIP_GATE_CLONING`` and
``-skip_gate_cloning``). A clone of the estimator's word clock gate was
clocked from another point of the tree than its enable's registers and
missed setup on that enable by 344 ps before repair. The tree builder itself
now copies a clock gate whose registers lie far apart (``clone_1_`` and
``clonenet_1_`` names). In the second pass it copied the estimator's word
gate, whose 134 far registers lie about 290 um from the six beside the
estimate SRAMs, one ingest skid gate and the RSSI power gate. A copy placed
far from the gate's enable logic has the same problem on its enable, and a
trial that split every gate with groups over 50 um apart (23 copies) started
repair at -380 ps on such enables, so the project's own split was dropped.

Clock gate enables are the hardest setup endpoints. A gate is clocked by the
depth of its branch (about 200 ps) before its registers, while its enable is
launched by registers at the leaves, so the enable logic has a cycle less
that depth, less the ICG's setup time of about 75 ps at SS.

Routing
-------

Signals are routed on M2 to M7. ``flow/global_route.tcl`` sets the
global router's resource reduction to 60% on M2, 45% on M3 and 15% on M4 to
M7, in place of the platform's 25% on every layer. On the first full pass,
global routing ended at 17% use with M4 at 8%, and after the detailed
router's third pass 2,563 of its 3,731 violations lay on M2, most of them
end-of-line keep-out (1,704) and end-of-line spacing (360). The detailed
router took 2 h 58 min with 8 threads and up to 40 GB of memory. With the new
reduction the second pass's global route moved demand up (M2 215,266 from
290,967, M3 484,501 from 576,023, M4 184,721 from 100,921) and ended without
overflow at 19.5% use. The global router's pin access takes 10 minutes and is
repeated by the detailed router.

``flow-grt`` ends with the global route and its repairs. The block is routed
in detail once, by the ECO stage after its repairs. Up to the fourth pass the
route stage also ran ORFS's detailed route, and the ECO stage then routed the
whole block again, because the detailed router has no incremental mode
(section Repair on the routed database). Each of those routes took 2 h 42 min
to 2 h 51 min.

Repair on the routed database
-----------------------------

``make flow-eco`` runs between the global route stage and the fix stage.
``flow/eco_extract.tcl`` first writes the parasitics of ``build/flow/grt.odb``
in a session of its own, for the lift session's figures. It routes the block
globally again with the route stage's layer reductions and writes the global
router's estimates as SPEF. Given a routed database instead, it extracts its
wires with the platform's RC rules. On a globally routed input, the repair
session routes the block globally itself and times it on the global
router's estimates, and each net that a repair changes is routed again
incrementally, as in ORFS's repair after global routing. In a trial that read
the estimates from SPEF instead, each changed net took a placement estimate,
and setup repair went from -33.9 to -49.8 ps in ten moves on the LLR port's
long nets. Every session of the stage reads the constraints after the parasitics and
then reads the parasitics again, as sign-off does, because the port budgets
take as their reference the register whose clock arrival is nearest the mean
when the constraints are read. On the fifth pass, constraints read ahead of
the global router's estimates put the worst setup slack at -39.0 ps on the
LLR port's registers, against -4.8 ps with the order of sign-off. The repairs aim at wider margins on a globally routed input, 20 ps
for setup and 12 ps for hold, against 10 ps and 8 ps on a routed one. On the
fourth pass the route stage's repairs on global-route parasitics left -10.3
ps of setup at SS and -25.1 ps of hold at the fast corner once the block was
routed and extracted. A 15 ps hold margin found 5,441 endpoints on the fifth
pass's outline and stopped at the cap of 2% more cells. ``flow/eco_lift.tcl`` then moves the clocks of late port
registers in a session of its own: the late clock group buffers on one net
(those that drive a port register more than ``SLRX_ECO_PORT_SKEW_LIFT``, 35
ps, after the mean at the slow corner) are tried together on every net above
them in their tree, through buffers up to their clock gate's net, and go to
the one that brings their registers nearest the mean on placement estimates
(clock wires on M5 and M6), and a late register on a leaf net gets a buffer
of its own on such a net; a candidate that pushes any other port register
beyond ``SLRX_ECO_PORT_SKEW_KEEP`` (45 ps) is refused, and all edits are
undone where the worst port register rises. The changed nets lose their
wires, the parasitics of the result are written again, and ``flow/eco.tcl`` then
reads the database with the flow's constraints at both corners and that SPEF.
Each net keeps the values read until a repair changes it, and a changed net
takes a placement estimate. It makes four
repairs:

1. Clock pin slew. Each clock net with a register or clock gate pin over
   ``SLRX_ECO_CLOCK_SLEW`` (50 ps at the slow corner; sign-off's limit is 60 ps at
   the typical one) has its pins grouped by place, groups at most
   ``SLRX_ECO_CLUSTER_SPAN`` (30 um) wide and tall and 16 pins large, and each
   group gets a BUFx12 at its centre. The long wires stay ahead of the new
   buffers, whose inputs are not clock pins.
2. Slew and load with ``scan_mode`` free, aiming 10% under the slew limit.
   The flow mode holds ``scan_mode`` at 0, under which the reset bypass select
   is constant, so no repair of the earlier stages sees the nets that it
   drives.
3. Setup by sizing and buffering, with a 20 ps margin (10 ps on a routed
   input).
4. Hold at both corners with a margin of 12 ps (8 ps on a routed input),
   capped at 2% more cells.

Cells that kept their master and place are locked while the new and resized
ones are legalized. A net keeps its wires where its pins, their cells' masters,
places and orientations are as before; every other net loses them. The
global router's pin access then runs on the legalized cells, and a net that
kept its wires loses them too where one of its pins has no access point any
more, since the detailed router stops on such a pin (DRT-1231). By default
(``SLRX_ECO_REROUTE=all``) every net loses its wires and the whole block is
routed afresh with the route stage's layer reductions; with
``SLRX_ECO_REROUTE=changed`` the detailed router routes the nets without
wires and leaves the others alone in its first passes, which stopped on
DRT-1231 in both of its runs on this block. The stage places the fillers, writes
``build/flow/eco_routed.odb`` and its constraints, and only then extracts again for its figures (``eco_after.spef``),
because extraction marks the wires of the database that it reads: in trials on
a small design of the platform, the detailed router run after an extraction in
the same session found pins of unchanged nets unconnected and stopped. It
stops with an error on any routing violation left, and runs under a time-out of
5 hours (``FLOW_ECO_TIMEOUT``). Its log ends with a table of figures before, after
repair (estimated) and after routing (extracted).

The detailed router has no incremental mode on this version of OpenROAD.
A rerun on a routed block repeats pin access for every cell and routes every
window of the die again in each of its passes, so a second route of a few
changed nets costs about as much as the first, unless the other nets' wiring
is held as special wiring, as the fix stage does (below). The repair stage
therefore ends with its one detailed route, in ``build/flow/eco_routed.odb``,
and its extraction ``eco_after.spef``.

Fix stage
---------

``make flow-eco-fix`` (``flow/eco_fix.mk``) takes ``eco_routed.odb`` to
``build/flow/eco.odb``, which the final stage reads. Its sessions load the
slow, typical and fast corners (``CORNERS="slow typical fast"``, the typical
libraries being the platform's TT views), since sign-off times all three and
the rest of the flow loads two.

Its first session (``flow/eco_extract.tcl`` with ``SLRX_ECO_NAMED_DB``)
renames the nets that share a name with an instance and extracts the routed
block. The scan stitch names each scan enable buffer and lockup latch after
the net that it drives, and a SPEF node of such a net (``NAME:INDEX``) reads
as a pin of the instance: the timer dropped those nodes (STA-1652, up to the
message limit of 1,000 in every session of the repair stage) for 915 nets
and timed them without
their wires. The fifth pass's repair and swap sessions therefore did not see
the 336.3 ps slew behind ``scan_lockup_8_22`` that sign-off, which reads the
final stage's renamed netlist, reported. The final stage renames them the
same way (``flow/net_names.tcl``); the repair stage before the fix stage
still times them without their wires.

``flow/eco_fix.tcl`` then runs in the flow mode on that extraction:

* Threshold swaps, which change no wire: the LVT, SLVT and RVT versions of a
  cell share its footprint and pin shapes and differ only in their implant
  layers.

  * Setup. On the worst path to each endpoint under zero at the slow corner,
    cells are made one step faster (RVT to LVT, LVT to SLVT) up to an SLVT
    share of 24% (``SLRX_ECO_VT_SLVT_SHARE``), and a swap is undone where it
    leaves a pin of the cell under the hold target.
  * Hold. On the worst path to each endpoint under 3 ps
    (``SLRX_ECO_VT_HOLD_TARGET``) at any loaded corner, the logic cells from
    the endpoint back to the launching register or input port, and then the
    launching flip-flop, are slowed one step (SLVT to LVT, LVT to RVT) until
    the endpoint reaches the target. A swap is undone if any pin of the cell
    is left under 15 ps of setup slack (``SLRX_ECO_VT_SETUP_KEEP``) or a slew
    violation is added.
  * Slew. The driver of each net with a pin over its limit is made one step
    faster within the SLVT share, and the swap is undone where it takes hold
    slack below the target.

* Buffers, where no swap is left. An endpoint still under the hold target
  gets up to four BUFx2 RVT cells (``SLRX_ECO_FIX_HOLD_BUFFERS``) in front of
  its pin, one at a time until it reaches the target; a buffer that leaves the
  endpoint's setup slack under 15 ps is taken out again. An endpoint left
  under the target then lies on a tight setup path as well, so its buffers
  go on a side branch instead: at the input pin nearest the endpoint on its
  worst hold path whose own setup slack stays at 15 ps or more with the
  buffer, which delays only the paths through that pin. The path is read
  again after each buffer, up to six an endpoint
  (``SLRX_ECO_FIX_BRANCH_BUFFERS``). A net with a pin
  over its slew limit less 3% (``SLRX_ECO_FIX_SLEW_MARGIN``) gets a BUFx4f at
  the midpoint between its driver and the centroid of its loads, driving
  every load; the nets are all taken before the first buffer, so that a
  net's buffer is not buffered again for its next pin, and clock nets are
  left to the clock stages. The new cells are made in the database, whose changes
  the timer follows. Their nets have no parasitics until they are routed, so
  the timer counts only their pins' load: the net ahead of a hold buffer
  loses its wire load, which makes the buffer's input early and the session's
  hold figure lower than the routed one.

The new cells are legalized beside locked cells, the nets that they change
lose their wires, and the result is extracted again (``eco_fix_flow.spef``).
A second session of the same script then runs in shift mode, with swaps off
(setup there times a 10 ns clock, so it would allow swaps that functional
setup cannot take) and with hold buffers only at scan inputs and scan output
ports, which functional timing does not use; in it, the nets changed by the
first session take placement estimates. The flow mode's scan input budgets
differ from shift mode's, which is why the fifth pass's miss from
``scan_in[2]`` at SS in shift mode was not seen by the flow's sessions.
Each session lists its swaps, buffers and changed nets in
``eco_fix_flow.txt`` and ``eco_fix_shift.txt`` in the objects folder.

``flow/eco_route.tcl`` then routes the nets without wires. A changed net that
the held wiring leaves no room for ends with a routing marker; that route lets
the markers through (FLW-0942 alone), and the check that follows releases the
held net at each marker, so that both nets are routed again. A global route
gives them guides: the global router routes only nets that have no wires (12
nets in 10 seconds on the fifth pass's block); an incremental global route
(``-start_incremental``, then ``-end_incremental``) in a session that changes
no net routes none of them. For the detailed route, every other net's wiring
is held as special wiring (``flow/eco_hold.tcl``): each segment and via of its
wire is copied to a special wire on the same net, the wire itself is
detached, and the net is marked special, so that the router routes only the
changed nets and treats every other shape as fixed. Held nets lose their
global route guides, which the router refuses on a special net (DRT-0218).
The pin access catalog is cleared first, because the cells that the fix
sessions added or swapped have none next to the route's catalog for the
rest, and the router's write of access points then crashed (a segmentation
fault in ``dbITerm::setAccessPoint``); the router computes it again for every
cell, in seconds. After the route the special wires are deleted, the nets
are made regular again and their wires attached; the session stops
(FLW-0944) if a released wire's entry count differs from the held one, and
(FLW-0945) if any net is then left unrouted.

The router checks neither the end-of-line rules nor corner spacing at the
shapes of a special net, so a changed net can end beside a held wire's line
end: in the first whole run from a clean checkout (commit ``5d72077``), a
slew buffer's net ended within the M5 end-of-line keep-out of a held wire,
which sign-off's routing check (Lef58EolKeepOut, Lef58SpacingEndOfLine) and
DRC (M5.S.2) found and the router had not. Two other routes were tried and
reverted. Leaving the changed nets' neighbours within 1 um to the router
(commit ``ff37f80``) moved the problem to their far ends: 80 corner spacing
and end-of-line violations against held wires. Routing the whole block once
more after the release, every wire a routed net with its guides made again,
in a session of its own (commits ``bea2f06``, ``69679d7``; the router keeps
its copy of the design within a session, so a route after the release in
the same session still read the held nets as special and stopped on
DRT-0218), found the M5 keep-out (3 Lef58EolKeepOut, 1
Lef58SpacingEndOfLine between ``_010319_`` and ``eco_fix_slew_3_net``) and
582 metal spacing markers, each with a clock net, 524 of them against the
VDD and VSS rails, on M1 and M2 (one on M5), which sign-off's routing and
DRC checks did not report on the same wiring (likely the clock nets'
double-spacing rule, which the router applies and the layout rules do not;
reasoned, not measured). After a restart on DRT-1231, it mended none of
them in 64 passes and 38 minutes at 8 threads (28.2 GB) and stopped on
FLW-0942 (run record of the seventh pass); both were reverted.

The fourth attempt (commit ``f818aea``, run record of the eighth pass) keeps
the held route and checks its result. ``flow/eco_route.tcl`` appends the
names of the nets that it routes to ``build/flow/eco_route.nets``. A session
of its own (``flow/eco_check.tcl``, since the router keeps its copy of the
design within a session) then reads the routed database, in which every wire
is again a routed net, and runs the detailed router's own design rule check
(``drt::check_drc``) over each listed net's wires, widened by 1 um
(``FLOW_ECO_CHECK_MARGIN``). Each marker that names a listed net gives the
nets that it names, supply nets aside, to ``eco_release_N.nets``; markers
that name no listed net are printed and left, since they are not the
stage's. If the list is not empty, ``flow/eco_route.tcl`` runs again with
``SLRX_ECO_RELEASE``: it removes those nets' wires and guides, and routes
them, with every other wire held as before, so that both sides of each
marker are now routed nets and the router checks the rule at both line
ends. The check then runs once more (``FLOW_ECO_MEND_ROUNDS``, one round),
prints the markers of listed nets that are left as a warning (FLW-0947) and
leaves them to sign-off's routing and DRC checks. A report line of an
unknown form, a listed net without a wire, or a check that writes no report
stops the stage (FLW-0950, FLW-0948, FLW-0949). The stage's result is the
last route's database, with its constraints and figures.

More rounds did not serve. In the eleventh pass rounds of check and route
left 10, 4, 3 and then 1 marker of listed nets in every round up to the
seventh, moving between ``net6074`` and its neighbours; three times in a row
the router routed both nets of the same M2 corner spacing marker at one
cell's pins again, counted no violation, and the check found the marker
again. Releasing the earlier rounds' nets as well, or every signal net
within 0.2 um of a marker, gave new markers in every round (1 in each of
three more rounds, and 14 after the second round). A routing obstruction
over each marker's gap in every later route cleared that block's last
marker in a trial, but on the twelfth pass's block, whose first check found
36 markers around a slew buffer's net among the estimate store's read data
nets at an SRAM's pins, the route kept 28 violations with obstructions at all
of them, and 15 with obstructions only at the 7 boxes that two checks had
found. Those routes were stopped, and the obstructions were taken out of the
stage.

On the seventh pass's fix result (the same database as the clean run at
``5d72077`` gives), the first check, over 12 nets, found exactly sign-off's item (3 Lef58EolKeepOut and 1
Lef58SpacingEndOfLine on M5 between ``_010319_`` and
``eco_fix_slew_3_net``) and released those two nets; their route took two
passes (under a minute), and the second check, over 13 nets, found no marker
of a routed net. Slack on the new extraction did not change (+4.2 ps setup
at SS, +3.0 ps hold at FF). Both checks also printed 93 markers in the boxes
that name no routed net (63 Lef58EolKeepOut, 17 metal spacing, 6 corner
spacing, 6 Lef58SpacingEndOfLine, 1 minimum width, on M2 to M4), on wiring
that the repair stage's route left and that sign-off's routing and DRC
checks pass; they are printed in the stage's log and not acted on. Run with
``SLRX_ECO_CHECK_LAST=1`` on the first route's database, the check stopped
with FLW-0947 on the four M5 markers, as it then did (an error until the
twelfth pass, a warning since); that session, over 13
nets at 8 threads, took 63 s and 5.6 GB. The clean run of the eighth pass
at ``f818aea`` repeated these steps exactly, and its whole sign-off passed
routing and DRC with no open item; the check and the second route add about
12 minutes to the stage (29 min 24 s in that run). In the ninth pass the
held route of its 6 nets left no violation, the check found no marker of a
routed net and 18 of other nets, and no second route was needed (20 min for
the stage).

A held net's non-default rule
is likely lost to the router (a special net carries none): a new wire may
then pass a held clock net at the layer's normal spacing rather than the
clock's double spacing, which breaks no layout rule (sign-off's DRC judges
the shapes) but is less than the clock's rule asks; the changed nets are
short data nets, and this was reasoned, not measured. The route uses the
access-point and antenna handling of the repair stage
(``flow/eco_detail.tcl``), checks antennas on the whole block, places the
fillers, writes ``eco.odb`` with the flow mode's constraints, copies them over
ORFS's routed database, and then extracts the result for its figures at the
three corners.

Before the wiring was held, the detailed router repeated pin access and
routed every window of the die again in each pass. On the fifth pass's block
(fix stage at commit ``993e10b``, 8 threads), the route of the 12 nets that
the fix sessions changed took pin access (9 min 45 s) and passes of 43 min
50 s and 43 min 52 s, which left 612 and 581 violations on a block that had
none, and in its third pass the router stopped on two scan inputs of
``u_ingest.u_rssi`` registers whose nets had kept their wires (DRT-1231). Run
again by hand at 12 threads, it took 1 h 19 min and ended without violations
but with 14 nets unrouted (FLW-0943), because its incremental global route had
given the new nets no guides. With the wiring held, the same 12 nets routed
in two passes (26 violations, then none) in 12 minutes at 4 threads and 6.6
GB, and the route session with its extraction and figures took 13 minutes at
6 threads (trial on that block's fix result, at commit ``9d023a8``).

On this block (third pass, run record of the third pass) the stage read the
second pass's routed database in about 10 minutes and repaired it in about 4:
137 clock buffers on 61 nets, 18 buffers on the reset bypass select, 31
setup buffers and 174 resized cells without gain on the worst path, and 443
hold buffers; 1,467 nets lost their wires. Its detailed route repeated pin
access (10 minutes) and swept every region in its first pass (48 minutes,
42 GB), although it routed only 2,891 nets, and its second pass stopped on a
pin of a kept net that had lost its access point (DRT-1231). The stage then
removes that net's wire and routes again, which repeats pin access and the
passes. It had not ended 2 h 30 min after the router started and was stopped. The pin access
check before routing was added after that run, so that such a pin costs no
restart; on the small design of the platform it found no such pin and the
stage ended clean, and it has not run on this block.

On the fourth pass (run record of the fourth pass) the stage ran to its end
in 3 h 12 min with 8 threads, its lift session then still limited to one
level: its repairs met setup, hold, slew and clock pin slew on extracted
wires with the changed nets estimated, and its fresh route (2 h 42 min, 44.1
GB, no violations) left setup +10.4 ps at SS and clock pin slew met, but
hold -6.2 ps at the fast corner and 18 slew pins once its wires were
extracted. The threshold swap session and the slew margin were added after
that run.

Trials on the way: restoring the kept nets' guides after the global route did
not help while the extraction was still in the session, and a full global route
in a session without extraction left the kept wires intact, so the guides are
not restored. Delaying the capture clocks of the remaining
setup endpoints by a buffer ahead of their clock pins found room on three of
91 endpoints only, because the hold slack into the ``u_control`` registers is
5 to 29 ps at the fast corner, and the next repair then stopped with a Tcl
error, so the step was removed.

Final database, GDS and abstract
--------------------------------

ORFS fills the rows, writes the final database, DEF and netlist, extracts
parasitics with the platform's rules and runs its drop analysis.
``flow/final_report.tcl`` first gives M8 and M9 a resistance and renames
every net that shares a name with an instance. The scan stitch names each
enable buffer and lockup latch after the net that it drives, and Icarus,
Verilator and Yosys all reject a netlist that holds an instance and a net of
one name. On the first full pass 902 nets were renamed. ``make flow-gds``
streams the GDS with KLayout, with the SRAMs as empty cells (the kit has no
layout for them), and ``make flow-abstract`` writes the LEF abstract
``slrx.lef`` (the die's outline, class BLOCK). The same step writes Liberty
views for both corners in one session, and the fast view of such a session can
hold the slow corner's clock-to-output delays, so those views are not a
deliverable. ``make views`` writes the hand-off views instead, each Liberty
view in a session that has loaded only its own corner (integration notes,
section Views).

ORFS's own drop analysis of the first full pass, with its default activity
(305 mW at SS) and every top strap as a source, read a worst drop of 138 mV
(21.9%) and an average of 10.9 mV on VDD. Sign-off judges the drop with the
block's workload activity and its own sources.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow settings
to this plan, and CI runs it after global placement (``make flow-check``). It
prints one line for every item and exits with 1 on any miss, or with 2 when it
cannot run.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - die, core, shape
     - the die is ``DIE_AREA``, 4:1 with the long axis north-south, and the
       core is ``CORE_AREA``, 2 um inside it, snapped to the site grid
   * - macro
     - each of the nine at its place and orientation, fixed, and no other,
       with the ring against the north edge of the core
   * - halo
     - no row and no cell within 2 um of a macro, and a soft blockage on every
       pin side
   * - utilization
     - cells, taps and macros over the core, from 49% to 55%
   * - pins
     - every signal pin placed on its edge, range and layers, as in the pin
       table
   * - layers
     - ``MAX_ROUTING_LAYER`` is M7 and no signal wire lies above it
   * - supply
     - the VDD and VSS grids end on M9, and their pins are on M9 alone
   * - scan
     - no plain flip-flop, 16 chains from scan_in[k] to scan_out[k], chain 15
       on cfg_clk and the others on clk, core chains within one flip-flop of
       each other in length, every scan flip-flop on a chain and no chain
       ending on a synchronizer's first stage

Each file in ``tests/cases/floorplan/`` damages a copy of the placed database
in one way: an estimate SRAM moved, a grid SRAM unmirrored, a sample pin on
the north edge and a chain cut. ``make flow-check-bad`` runs the check on each
copy and fails unless the check exits with 1 on every one.

Status
------

The flow has run once on the frozen RTL to GDS and LEF on the 128 x 512 um
outline (run record of the first full pass), where sign-off read a static drop
of 0.93%. The second pass on the 129.6 x 518.4 um outline ran to GDS, LEF,
the hand-off views and a whole sign-off run, which failed on the items in the
sign-off configuration's open list (run record of the second full pass). The
third pass ran the ECO stage on the second pass's routed database; its
repairs ended and its detailed route had not (run record of the third pass).
The fourth pass went through its ECO stage and a whole sign-off run (run
record of the fourth pass). The fifth pass, on the 130.41 x 521.64 um outline,
is the first with the global route stage ending before detailed routing and
a single detailed route in the ECO stage; it reached the final database and
the project's own checks, not yet sign-off (run record of the fifth pass).
The open items stand in the open list with the figures that each was last
measured at.

Target reports
--------------

Two targets of the specification are not judged by sign-off: the per-port
read slack of the register file and the SLVT share. Each has a make target in
``scripts/targets.mk`` that prints its figures, writes a report to
``build/targets`` (``TARGETS_DIR``) and exits with 1 on a miss or with 2 when
it cannot run. The outline and the utilization are checked with the SLVT
share.

Register file read slack
~~~~~~~~~~~~~~~~~~~~~~~~

A read of the register file (``u_eq_core.u_regfile``) takes one cycle, from
the registered read select, address and enable of the port through the and-or
mux and the write-to-read bypass to the operand register of its consumer.
``make regfile-report`` runs ``scripts/report_regfile_ports.tcl``, which times
every port at SS in the func mode and writes ``regfile_ports.rpt``. The ports
are those of NUM_CMAC = 2.

.. list-table::
   :header-rows: 1

   * - port
     - consumer
     - operand registers
     - endpoints
   * - 0
     - CMAC 0, read_a
     - ``u_eq_core.g_cmac[0].u_cmac.a_re``, ``a_im``
     - 32
   * - 1
     - CMAC 0, read_b
     - ``u_eq_core.g_cmac[0].u_cmac.b_re``, ``b_im``
     - 32
   * - 2
     - CMAC 1, read_a
     - ``u_eq_core.g_cmac[1].u_cmac.a_re``, ``a_im``
     - 32
   * - 3
     - CMAC 1, read_b
     - ``u_eq_core.g_cmac[1].u_cmac.b_re``, ``b_im``
     - 32
   * - 4
     - reciprocal
     - ``u_eq_core.u_recip.operand``
     - 16
   * - 5
     - demapper, read_x
     - ``u_eq_core.u_demapper.x_re``, ``x_im``
     - 32
   * - 6
     - demapper, read_d
     - ``u_eq_core.u_demapper.scale``
     - 16

The reciprocal and the D input of the demapper use the lower 16 bits of
their port only. Two sets of start points are timed to the D pins of each
port's operand registers. Reads start at every register of the register file
(its 768 storage bits and the read select, address and enable registers of
all ports), because synthesis merges equal address registers across ports.
Bypass paths start at the write ports' source registers, which are found as
the other registers in the fan-in of the storage. These are the result
registers of the CMACs and the reciprocal and the write registers of the two
loaders.

The timing uses the SS Liberty of LVT, SLVT and RVT (0.63 V, 100 C), the
three SRAM views, ``constraints/slrx.sdc`` with ``SLRX_MODE=func`` and
``clock_tree_built`` set, and the SPEF of the final stage read before the
constraints. The 5% derate on cells and nets comes from the constraints. No
register file path passes through an SRAM, so the typical-only SRAM views do
not enter the figures. A port passes when its worst slack is above zero and
every operand bit is reached by both a read and a bypass path. The report
stops with 2 when a driver in a port's fan-in cone, or on the launch clock
path of its worst paths, has no parasitics, because such a net would make the
path look faster than it is.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``TARGETS_DB``
     - ``build/flow/final.odb``
     - the database
   * - ``TARGETS_SPEF``
     - ``build/flow/results/asap7/slrx/base/6_final.spef``
     - the extracted parasitics
   * - ``TARGETS_PARASITICS``
     - ``spef``
     - ``placement`` estimates the wires from the placement
   * - ``TARGETS_CLOCK_TREE``
     - 1
     - 0 keeps the clocks ideal, for a database without a clock tree
   * - ``TARGETS_DIR``
     - ``build/targets``
     - where the reports are written
   * - ``TARGETS_THREADS``
     - 4
     - OpenROAD threads

The estimate serves only before routing. The first line of the report then
says that the parasitics are estimated and the clocks ideal. A missing SPEF
stops the report. With 4 threads the report takes about a minute on the
placed database and up to two minutes on a database after the clock tree.

SLVT share, utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make targets-check`` runs ``scripts/check_targets.tcl`` on ``TARGETS_DB``
and writes ``targets.rpt``. It reads the database alone and takes a few
seconds. Standard cells are counted by the suffix of their master
(``_ASAP7_75t_L``, ``_SL`` and ``_R``). Taps, fill and decap cells are not
counted, and a master of any other suffix stops the check.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - slvt
     - SLVT cells at most 25% of the standard cells
   * - utilization
     - standard cells, taps and macros over the core area, 51% to 53%
   * - outline
     - die height over width 4.0 within 2%, with the long axis north-south

Bad cases
~~~~~~~~~

``make targets-bad`` runs each case in ``tests/cases/targets/`` against the
same database and parasitics, and fails unless every case fails in the way
that it is built for. The damaged databases and SPEF files are written to
``build/targets/bad`` and removed after the check, and the logs and reports
are kept there.

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - expected result
   * - ``regfile_tight_clock``
     - 500 ps of setup uncertainty on clk, read after the constraints
     - exit 1, ports with negative slack
   * - ``spef_net_dropped``
     - the SPEF without the net of one read select register
     - exit 2, a driver without parasitics
   * - ``slvt_swapped``
     - 30% of the standard cells moved to SLVT masters
     - exit 1, ``FAIL slvt``
   * - ``utilization_low``
     - every fifth standard cell removed
     - exit 1, ``FAIL utilization``
   * - ``outline_rotated``
     - the die turned to 512 x 128 um
     - exit 1, ``FAIL outline``
   * - ``outline_widened``
     - the die 4% wider
     - exit 1, ``FAIL outline``

The SPEF case needs ``TARGETS_PARASITICS=spef``, and it fails the target as
not run when the wires are estimated.

Both reports have been run on the placed database, on a database after the
clock tree with parasitics estimated from the placement, and on the routed
database of the first full pass with its extracted parasitics, where every
bad case failed as built.
