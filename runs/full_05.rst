Fifth pass: the 130.41 x 521.64 um outline, one detailed route
================================================================

This pass moved the block to the 130.41 x 521.64 um outline (68,027 um2, the
largest 4:1 outline on the site and row grid inside the die area band) and
changed the flow in three places that the fourth pass had shown to cost time
or slack:

- The power grid joins the M1 and M2 followpins with a V1 cut every 0.54 um
  instead of every 0.036 um, which takes the grid from 4.3 million V1 cuts
  to about 290,000 (commit ``f2143b0``).
- The global route stage (``make flow-grt``) ends before detailed routing.
  The ECO stage repairs on the global router's estimates and routes the
  block in detail once, where the fourth pass routed it twice (commit
  ``e3f15cb`` and those after it).
- The ECO stage ends with threshold swaps on the routed block for setup,
  hold and slew (``flow/eco_vt.tcl``), which change no wire.

The RTL is that of commit ``61420fd``, and synthesis was reused from the
fourth pass. Every stage ran with 8 threads.

Floorplan to global route
-------------------------

``make flow-route FLOW_THREADS=8`` at commit ``f2143b0`` ran from the
floorplan to the end of the global route in 55 minutes (floorplan 3 min,
global placement 10 min, repair and legalization 5 min, clock tree 15 min,
global route 21 min) and was stopped as the detailed route began, because
the stage was split at that point (commit ``e3f15cb``). Its global route
result is what ``make flow-grt`` builds (ORFS's ``do-grt`` step, the first
step of the old target), so it was taken as ``build/flow/grt.odb``.

The V1 arrays of the full-width rows, counted in the floorplan database
before and after the change::

    via1_2_126306_18_1_3508_36_36     474 arrays of 3,508 cuts
    via1_2_126306_18_1_234_540_540    474 arrays of 234 cuts

Placement is that of the trial on this outline (fourth pass record, section
Outline for the next pass): the placer's result does not depend on the
grid's vias. The tree stage added 141 clock group buffers on 65 nets and
2,415 hold buffers, and ended at -10.0 ps of setup and +4.3 ps of hold on
placement estimates. The global route ended without overflow at 19.15%
use (995,188 um of wire), and its repairs brought setup from -31.4 to +0.8
ps on the global router's estimates with 33 resized cells, and added 265
hold buffers::

    Total          7364569       1410274           19.15%             0 /  0 /  0

The unit picture of the placed block (``runs/place_units_05.png``) shows the
fourth pass's arrangement on the wider outline: the logic fills the north
60% of the die, and the columns beside the grid SRAMs in the south-west hold
only the ingest's strips.

ECO stage
---------

``make flow-eco FLOW_THREADS=8`` at commit ``0f6fd01`` read the global route
database. Two earlier starts of the stage were stopped in its repair session.
The first raised SIGFPE in the legalizer when the resizer legalized the first
clock group buffer on global-route parasitics, which the legalizer needs to
have run once in the session (commit ``806e8e5``). The second read the
constraints before the parasitics, so that the port budgets took a reference
register chosen on unloaded wires. Its worst setup slack before the repairs
was -39.0 ps on the LLR port's registers, and its setup repair went to -49.8
ps in ten moves, so it was stopped. Sign-off reads the parasitics first, and
with that order (commit ``0f6fd01``) the same database starts at -4.8 ps.

The lift session found the worst port register 31.4 ps from the mean on the
global router's estimates, under its 35 ps threshold, so it made no edit.
The repair session then split one clock net (2 group buffers), added 96
slew buffers on 50 nets with the 10% margin, 7 setup buffers and 94 resized
cells, and 1,846 hold buffers for 1,971 endpoints under its 12 ps margin::

    [INFO RSZ-0046] Found 1971 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1846 hold buffers.
    eco: 1951 cells added (2 clock), 1 removed, 90 resized, 0 others moved

Its figures before and after the repairs, on the global router's estimates
(changed nets routed again incrementally):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - repaired
   * - setup WNS, slow corner (ps)
     - -4.8
     - +13.6
   * - setup TNS, slow corner (ps)
     - -11.1
     - 0
   * - hold WNS, slow corner (ps)
     - +20.1
     - +22.2
   * - hold WNS, fast corner (ps)
     - -4.5
     - +12.0
   * - hold TNS, fast corner (ps)
     - -6.6
     - 0
   * - slew violations
     - 0
     - 0
   * - clock pins over 50 ps
     - 16 (worst 57.8 ps)
     - 0
   * - worst port register from the mean (ps)
     - 32.0
     - 32.0

The repair session took 33 minutes.

Detailed route
--------------

The repair session then routed the block globally again, and the detailed
router routed all 110,057 nets in 2 h 24 min with 8 threads and a 30.4 GB
peak, against 2 h 42 min and 44.1 GB for the fourth pass's fresh route.
Pin access took 8 minutes::

    [INFO DRT-0199]   Number of violations = 21543.
    [INFO DRT-0267] cpu time = 05:52:51, elapsed time = 00:46:39, memory = 26711.80 (MB), peak = 28350.47 (MB)
    [INFO DRT-0199]   Number of violations = 2522.
    [INFO DRT-0267] cpu time = 07:27:37, elapsed time = 00:59:01, memory = 27933.67 (MB), peak = 30429.21 (MB)
    [INFO DRT-0199]   Number of violations = 1796.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 17:48:38, elapsed time = 02:24:25, memory = 26801.02 (MB), peak = 30429.21 (MB)

The sparser V1 array took 14 GB off the peak, but not the time of the first
two iterations (46 and 59 minutes, against 45 and 69). The first iteration
ran beside a local CI run, and its violations were those of the fourth pass
(8,040 end-of-line keep-outs and 3,527 rechecks on M2, at the cells' pins).
The route time is set by the pin access on M2, not by the grid's cuts. No
antenna violation was found.

Threshold swaps
---------------

The stage's own extraction of the routed block, and the swap session
(``flow/eco_vt.tcl``) on it:

.. list-table::
   :header-rows: 1

   * - figure
     - repaired (estimates)
     - routed (extracted)
     - after the swaps
   * - setup WNS, slow corner (ps)
     - +13.6
     - +2.1
     - +2.1
   * - hold WNS, slow corner (ps)
     - +22.2
     - -1.2
     - -0.9
   * - hold WNS, fast corner (ps)
     - +12.0
     - -23.0
     - -5.2
   * - hold TNS, fast corner (ps)
     - 0
     - -378.5
     - -8.1
   * - slew violations
     - 0
     - 13
     - 3 (worst 331.3 ps against 320 ps)
   * - clock pins over 50 ps
     - 0
     - 0
     - 0
   * - worst port register from the mean (ps)
     - 32.0
     - 40.7
     - 40.7

The swap session slowed 343 cells for hold (341 of them to RVT) on 147
endpoints under its 3 ps target at the fast corner, and made 5 slew drivers
faster. Two hold endpoints were left, both scan inputs of the ingest skid
entry 0, whose paths had no cell left to slow::

    eco vt: hold miss left    -5.2 ps at u_ingest.g_skid[0].stored[28]$_DFF_P_/SI
    eco vt: hold miss left    -3.0 ps at u_ingest.g_skid[0].stored[67]$_DFF_P_/SI

The slow corner's miss of -0.9 ps is on an endpoint that the session does
not look at, because it takes its hold paths at the fast corner only. The 3
slew pins are 11 ps over, on nets whose drivers were already SLVT or whose
swap cost hold slack.

The global router's estimates were 35 ps optimistic for hold at the fast
corner on the worst endpoint and 11.5 ps optimistic for setup at SS. The
12 ps hold margin was not enough on 147 endpoints, and the swaps took back
all but 5.2 ps of it. The port registers stayed within the 50 ps item
(40.7 ps on the stage's own extraction) without any lift.

Final stage and the project's own checks
----------------------------------------

``make flow-final flow-layout-image`` then ran in 7 minutes, and the
project's own checks read the final database with the final stage's
extraction::

    utilization           52.55%
    pass slvt: 0.81% of 110278 cells, limit 25%
    pass utilization: 52.55%, target 52% within 1 point
    pass outline: 4.000:1, long axis north-south, target 4:1 within 2% with the long axis north-south
    regfile report: pass, worst slack 83.0 ps at port 1
    clock arrivals: 345 port registers, worst offset 40.7 ps, 0 over 50 ps (0 under group buffers)

The mean clock arrival of the 12,128 registers of ``clk`` is 471.1 ps at SS
(``runs/clock_arrivals_05.rpt``). Every read port of the register file is
positive at SS (``runs/regfile_ports.rpt``), the worst being the bypass of
port 1 at 83.0 ps. The routed layout is ``runs/layout.png``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - fourth pass, sign-off after its ECO stage
     - fifth pass, the ECO stage's own figures and own checks
   * - setup WNS at SS (ps)
     - +10.4
     - +2.1
   * - hold WNS at SS and FF (ps)
     - +2.5 and -6.2
     - -0.9 and -5.2
   * - slew pins over the limit
     - 18 at SS, 2 at TT
     - 3 (the flow's corners)
   * - worst port register from the mean (ps)
     - 68.8
     - 40.7
   * - utilization
     - 53.18%
     - 52.55%
   * - cells
     - 110,211
     - 110,278
   * - register file, worst read port at SS (ps)
     - 105.7
     - 83.0
   * - detailed routes of the whole block
     - 2 (2 h 51 min and 2 h 42 min)
     - 1 (2 h 24 min)
   * - detailed route peak memory
     - 44.1 GB
     - 30.4 GB
   * - floorplan to routed database
     - about 7 hours
     - 4 h 21 min (55 min to the global route, 3 h 26 min ECO stage)

Open after this pass
--------------------

The block has not been through sign-off on this result. The stage's own figures leave, against the
specification's limits, hold at the fast corner (-5.2 ps, 2 endpoints) and
at the slow corner (-0.9 ps, 1 endpoint), and 3 slew pins. The swap session
should take its hold paths at every corner it loads, and the repair margin
for hold on global-route estimates should follow the drift measured here
(up to 35 ps on the worst endpoint).

The hand-off views were then rebuilt from the final database (``make views
views-check``) and passed their check: outline 130.410 x 521.640 um, 349
signal pins (77 west, 127 east, 145 north), obstructions over 99.6% of M1 to
M7, and on all 141 outputs the FF clock-to-output below TT's and TT's below
SS's (slowest rec_tvalid, 469.1, 581.6 and 779.0 ps at 10 fF).

Sign-off run on the fifth pass
------------------------------

The whole ``signoff run signoff/slrx.toml -j 8 --out build/signoff/p5`` (no
``--record``, 59 min) then read the fifth pass's final database, GDS and
views at commit ``b864569``. It ended SIGNOFF FAIL with 25 checks passed,
among them DRC, LVS, routing, IR drop, equivalence, gate-level simulation,
setup at every corner and clock pin slew::

    OPEN  electrical   11 of 13 items passed, 826 s
            fail slew/func/SS: 5 pins over; worst u_ingest.u_rssi.high_high[33]$_DFF_P_/SI 0.3363 ns (at most 0.32), _114854_/A 0.3313 ns (at most 0.32)
    FAIL  slack        33 of 37 items passed, 833 s
            fail pending/hold/func/TT: nothing fails under the pending row slrx:slack:hold/func/TT: remove the row
            fail hold/func/FF: -0.005177 ns (at least 0), u_ingest.g_skid[0].stored[72]$_DFF_P_/QN to u_ingest.g_skid[0].stored[28]$_DFF_P_/SI; 2 of 25251 endpoints miss, by 0.008147 ns in all
            fail hold/shift/SS: -0.000777 ns (at least 0), scan_in[2] to u_sensing.hold_record[76]$_DFFE_PP_/SI; 1 of 25245 endpoints miss, by 0.000777 ns in all
            fail hold/shift/FF: -0.005177 ns (at least 0), u_ingest.g_skid[0].stored[72]$_DFF_P_/QN to u_ingest.g_skid[0].stored[28]$_DFF_P_/SI; 2 of 25245 endpoints miss, by 0.008147 ns in all
    FAIL  clocks       16 of 17 items passed, 1837 s
            fail pending/port_skew/*: nothing fails under the pending row slrx:clocks:port_skew/*: remove the row
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 11152, recorded as 11150 (within 0.02)
    SIGNOFF FAIL slrx (not signed off): 25 passed; failed: slack, clocks, record; open: electrical

Hold at TT and port skew pass, so their rows left ``signoff/pending``. Hold
at SS in func mode passes too: the ECO stage's -0.9 ps at SS was on its own
extraction before the swaps that followed. The record check compares with
``runs/signoff.csv`` of the fourth pass, which this run did not replace.

What is left needs wires, not thresholds:

- ``u_ingest.g_skid[0].stored[28]`` at FF: five hold buffers and the
  launching flip-flop on its SI path are RVT already, and its capture clock
  arrives 114 ps after the launch clock, 61 ps of it on a 57 fF clock net
  from ``clkbuf_3_4_0_u_ingest.g_skid[0].entry_clock`` to
  ``cts_clock_buffer_1110677`` (185 ps of slew at its input).
- ``scan_in[2]`` to ``u_sensing.hold_record[76]`` at SS in shift mode, a
  path that the flow's sessions, which time the flow mode, do not see with
  shift mode's scan input budget.
- Slew: ``scan_lockup_8_22`` drives the SI pin of
  ``u_ingest.u_rssi.high_high[33]`` over a long wire (328.8 ps at the
  latch's output, 336.3 ps at the pin), and the placement buffer
  ``place9962`` (BUFx3, SLVT) at (31, 39) um drives three loads at about
  (57, 185) um over 38.5 fF of wire (331.3 ps).

These are what the fix stage (``make flow-eco-fix``) was written for.

Fix stage on the fifth pass's routed block
------------------------------------------

``make flow-eco-fix FLOW_THREADS=8`` at commit ``993e10b`` read the repair
stage's routed result of this pass (``eco_routed.odb`` and its extraction
``eco_after.spef``, unchanged since commit ``0f6fd01``; the stage split at
commit ``9b4ff24`` left the repair stage's scripts as they were, so the
build's stamps were written anew and its routed database kept). A first
attempt at ``9b4ff24`` was stopped after its flow-mode session, for two
faults that it showed: it timed the scan nets named after their driving
instances without their wires, and it buffered one net three times (once
for each of its pins over the limit).

Its sessions took 1.5 min (renaming 915 nets and extracting), 18.5 min (flow
mode), 1.5 min (extraction) and 5 min (shift mode). The flow-mode session,
with the slow, typical and fast corners loaded::

    eco fix flow     before  slow    setup wns     2.1  hold wns    -0.9  hold tns     -0.9
    eco fix flow     before  typical setup wns   138.1  hold wns   -11.7  hold tns    -21.3
    eco fix flow     before  fast    setup wns   198.2  hold wns   -23.0  hold tns   -374.9
    eco fix flow     before  slew violations 15, SLVT 0.81%
    eco fix: hold round 1, 146 endpoints under the target, 341 cells slowed
    eco fix: hold round 2, 3 endpoints under the target, 1 cells slowed
    eco fix: hold round 3, 2 endpoints under the target, 0 cells slowed
    eco fix: slew round 1, 6 drivers made faster
    eco fix: 2 hold buffers
    eco fix: slew buffer on net9961, 3 loads
    eco fix: slew buffer on net9842, 1 loads
    eco fix: slew buffer on _003917_, 2 loads
    eco fix: slew buffer on _001118_, 3 loads
    eco fix flow     after   slow    setup wns     2.1  hold wns    11.8  hold tns      0.0
    eco fix flow     after   typical setup wns   138.1  hold wns    10.3  hold tns      0.0
    eco fix flow     after   fast    setup wns   198.2  hold wns     3.0  hold tns      0.0
    eco fix flow     after   slew violations 0, SLVT 0.81%

The 15 slew pins before the swaps are 2 more than the fifth pass's swap
session saw: with the scan nets timed on their wires, the lockup latch
``scan_lockup_8_22`` is among them, as sign-off found; a swap to SLVT took it
under the limit. The two hold buffers stand in front of the SI pins of
``u_ingest.g_skid[0].stored[28]`` and ``stored[67]``. The four slew buffers
take the nets over 310.4 ps (the limit less 3%), and the "after" figures
count no wire on the 12 changed nets. The shift-mode session then read hold
+13.0, +9.4 and +3.2 ps at SS, TT and FF, with no slew pin over, and changed
nothing. The SS miss of the fifth pass's sign-off in shift mode, from
``scan_in[2]``, is the -0.9 ps endpoint at the slow corner above, which the
flow mode times too and the swaps mended.

The route of the 12 changed nets (``flow/eco_route.tcl``) repeated pin
access (9 min 45 s) and then routed the whole die in each pass: 43 min 50 s
for the first, which left 612 violations on a block that had none, and 43
min 52 s for the second (581 left). In the third, the router stopped on the
SI pins of ``u_ingest.u_rssi.g_sum[15].stored[17]`` and
``g_sum[11].stored[5]``, whose nets had kept their wires (DRT-1231); the
stage removed those two wires and started the route again. That second
start was stopped after its pin access, and the same session was run by
hand with the stage's own arguments at 12 threads, so that it could end
within the working session. Because the stopped session had written
nothing, the two nets' wires were first removed from the shift-mode
session's database, as the stage's retry does (the stage's own copy is kept
beside it in the build folder); a first run by hand, started without that,
was stopped after its pin access.

That run (12 threads) repeated pin access and routed the die in four
passes, 1 h 19 min in all (612, 581, 581 and 0 violations after them), with
no antenna violation, and then stopped on the stage's own check that every
net is routed (FLW-0943). Its global route had been ``global_route
-start_incremental`` followed by ``global_route -end_incremental``, which in
a session that changes no net routes nothing: the log shows no global
route, so the 14 nets without wires (12 changed by the fix sessions and the
two whose wires were removed) had no guides and the detailed router left
them. The session wrote no database, so the fix stage has no result on this
pass. ``flow/eco_route.tcl`` now routes the whole block globally for the
guides, as the repair stage does; that version has not run. The fix stage's
whole time on this block, with one route of about 1 h 30 min at 8 threads,
comes to about 2 h.

Fix stage with the wiring held
------------------------------

The route session was then changed to hold every other net's wiring as
special wiring while the detailed router routes the changed nets, and to
clear the pin access catalog first (``flow/eco_hold.tcl``, commit
``9d023a8``; ``doc/flow.rst``, section Fix stage). A trial of that session
with 4 threads on the shift-mode session's database of the run above (the
stage's own copy, with the two wires of the DRT-1231 nets in place) routed
the 12 nets in two passes (26 violations, then none) in 12 minutes, with a
peak of 6.6 GB. Its first version crashed in the router's write of access
points (a segmentation fault in ``dbITerm::setAccessPoint``) after the same
clean route, because the fix sessions' new and swapped cells had no access
points beside the route's catalog for the rest; clearing the catalog mended
it. The global route before it routed only the 12 nets without wires (10
seconds).

``make flow-eco-fix FLOW_THREADS=8`` at commit ``9d023a8`` then ran the
whole stage again from the repair stage's routed result, in 46 min 50 s:
renaming and extraction 1.5 min, flow-mode session 20 min, extraction 2
min, shift-mode session 8 min, route session 15 min. The two timing sessions
made the same changes as in the run above (342 cells slowed for hold, 6
drivers made faster for slew, 2 hold buffers and 4 slew buffers, 12 nets to
route; nothing in shift mode). The route session's own lines::

    eco route: 12 nets to route
    eco route: 110051 nets held with 1850023 shapes
    eco route: pin access catalog cleared (145 masters, 844 block access points)
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:36:34, elapsed time = 00:05:25, memory = 7365.04 (MB), peak = 8470.21 (MB)
    eco route: 110051 held nets released
    eco route: slow    setup wns     4.2 tns      0.0  hold wns    11.8 tns      0.0
    eco route: typical setup wns   138.1 tns      0.0  hold wns    10.3 tns      0.0
    eco route: fast    setup wns   198.2 tns      0.0  hold wns     3.0 tns      0.0
    eco route: 0 slew violations, 0 capacitance violations, 0 routing violations

The detailed route took 5 min 25 s at 8 threads and 8.5 GB, against the
passes of 44 minutes and about 28 GB of the run above, and the antenna check
of the whole block found no violation. On the new extraction, in the flow
mode, setup is +4.2 ps at SS and hold +11.8, +10.3 and +3.0 ps at SS, TT and
FF, with no slew or capacitance violation.
