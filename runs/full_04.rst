Fourth pass: the changed RTL, from synthesis to sign-off
========================================================

This pass is the first full pass on the RTL with the change of the
specification's freeze section (commit ``61420fd``: ``core_idle`` no longer
waits for a decode result taken in the same cycle), with 8 threads. It ran
from synthesis to the clock tree with ``make flow-cts`` at commit
``784dc0e`` (37 minutes), was routed with ``make flow-route`` at commit
``1887688`` (3 h 26 min), and went through the final stage, the views, the
whole ``signoff run signoff/slrx.toml --record`` and the project's own checks
with ``make signoff FLOW_ECO=0 SIGNOFF_ARGS=--record`` at commit
``e3b46e1``. The ECO stage was skipped in that run (``FLOW_ECO=0``); it ran
later on the same routed database, with a fresh route of the whole block,
and the whole sign-off was run again on its result at commit ``e299f71``
(sections ECO stage, full route and Sign-off after the ECO stage). The
outline, pins, macros and grid are the second pass's.

New ahead of routing
--------------------

Two repairs of the ECO stage now also run after the tree
(``flow/post_cts.tcl``):

- The pins of every clock net with a register or clock gate pin over 50 ps at
  the slow corner (placement estimate) are grouped under BUFx12 buffers of
  their own, groups at most 30 um wide and tall (``flow/clock_groups.tcl``,
  shared with the ECO stage). In the second pass the leaf nets of the ingest
  skid gates ran up to 150 um, and their far pins saw 170 ps at TT after
  routing::

      cts_clock: clock net clknet_3_0_0_u_ingest.g_skid\[6\].entry_clock, 17 pins in 3 groups, each with its own buffer
      cts_clock: 143 clock buffers inserted on 58 nets

- Slew and load repair with ``scan_mode`` free, so that the reset bypass
  select, constant in the flow mode, is buffered before routing::

      [INFO RSZ-0034] Found 17 slew violations.
      [INFO RSZ-0036] Found 1 capacitance violations.
      [INFO RSZ-0038] Inserted 39 buffers in 17 nets.

Placement
---------

The placement scripts did not change, and the unit picture of the placed
database (``runs/place_units_04.png``, ``make flow-unit-image``) shows the
second pass's arrangement: the grid SRAM columns in the south-west hold
almost no logic beside them, ``u_control`` is centred at x = 73, y = 423 um,
and the LLR port stands at y 458 to 494 um, about 200 um north of its pins.

Clock tree
----------

Synthesis gave 101,799 cells (31,680 um2), against 102,159 for the frozen
RTL. After the tree, setup repair started from 145 endpoints short (361 in
the second pass) and ended at -14.5 ps on 6 endpoints, the worst the
ingest's write gate enable; hold repair added 2,969 buffers (2,467 in the
second pass), and after legalization::

    worst slack max -11.7
    worst slack min 4.6
    tns max -30.1

against -75.9 ps, +4.7 ps and -2.29 ns at the same point of the second pass.
The ``dec_valid`` paths no longer stand among the worst endpoints. These are
placement estimates with both corners in one session; the route stage, the
ECO stage, the final stage, the views and sign-off have not run on this pass.

Global route
------------

Routing ran on the clock tree database with ``make flow-route
FLOW_THREADS=8`` at commit ``1887688`` (its route settings are those of
``784dc0e``). Global routing left no overflow, with 19.6% of the derated
resources in use (19.5% in the second pass). The repair that follows it
added 12 slew buffers on 6 nets, took setup from -27.7 ps on 37 endpoints
(all in the CMAC accumulators) to +0.5 ps by resizing 22 cells, and
added 335 hold buffers (463 in the second pass)::

    [INFO RSZ-0094] Found 37 endpoints with setup violations.
    [INFO RSZ-0051] Resized 22 instances: 6 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0046] Found 348 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 335 hold buffers.

These figures use global-route parasitics with both corners in one
session. The block then held 109,225 cells. Pin access took 10 min 27 s of
the stage.

Detailed route
--------------

The detailed router's first two iterations behaved as in the second pass::

    [INFO DRT-0199]   Number of violations = 21620.
    [INFO DRT-0267] cpu time = 06:38:28, elapsed time = 00:53:42, memory = 34327.02 (MB), peak = 36944.35 (MB)
    [INFO DRT-0199]   Number of violations = 2672.
    [INFO DRT-0267] cpu time = 08:43:20, elapsed time = 01:10:04, memory = 35672.49 (MB), peak = 38298.84 (MB)

Of the first iteration's violations, 7,917 are end-of-line keep-outs on M2 and
3,389 rechecks on M2, at the cells' pins, as before. The second iteration
takes longer than the first, because it repairs those 21,620 markers with
every net in its windows ripped up.

The last three iterations took 47 minutes::

    [INFO DRT-0199]   Number of violations = 1495.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:25:08, elapsed time = 02:50:48, memory = 35124.57 (MB), peak = 38298.84 (MB)

Detailed routing took 2 h 51 min with a 38.3 GB peak, as in the second pass.
The routing time is still open. Each iteration sweeps the whole die, and the
second one has to repair the first one's 21,620 markers. The power grid's M1 to M2
connection draws about 4.4 million V1 cuts (the region query's count), which
every window loads. Two fixes have not been tried: fewer cuts on the
followpins, and routability-driven global placement to relieve the pins of
the crowded north half. Either one needs the flow rerun from the floorplan or
the placement.

Sign-off
--------

The whole run took 60 minutes and ended::

    SIGNOFF FAIL slrx (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence, gate-level simulation, LVS, DRC, routing, IR drop and the
function checks passed on the changed RTL. Its misses::

    fail slew/func/SS: 29 pins over; worst place7386/A 0.3645 ns (at most 0.32), _107359_/Y 0.3569 ns (at most 0.32)
    fail setup/func/SS: -0.010291 ns (at least 0), u_eq_core.g_cmac[1].u_cmac.a_im[8]$_SDFF_PP0_/QN to u_eq_core.g_cmac[1].u_cmac.re_sum[18]$_SDFF_PP0_/D; 4 of 25243 endpoints miss, by 0.03065 ns in all
    fail hold/func/SS: -0.023645 ns (at least 0), scan_in[0] to u_config.u_core.core_config[28]$_SDFFE_PP0P_/SI; 2 of 25236 endpoints miss, by 0.02708 ns in all
    fail hold/func/FF: -0.025102 ns (at least 0), u_ingest.input_data[63]$_DFF_P_/QN to u_ingest.g_skid[7].stored[83]$_DFF_P_/D; 151 of 25236 endpoints miss, by 0.6128 ns in all
    fail port_skew/func/SS/clk: 0.065308 ns (at most 0.05), u_ingest.input_user[3]$_DFF_P_/CLK at 0.5436, mean 0.4782; 7 of 342 port registers over
    fail slew/func/TT: 62.629 ps (at most 60), u_estimator.store_data[8]$_DFF_P_/CLK; 2 of 12426 pins over
    fail pending/capacitance/*: nothing fails under the pending row slrx:electrical:capacitance/*: remove the row

The setup miss of the second pass is gone with the RTL change. No
``dec_valid`` path is among the misses, and the worst path is now a CMAC
accumulator at -10.3 ps, which the repair after global routing had estimated
at +0.5 ps. The reset bypass select no longer overloads its NAND2x1, and its
capacitance row has been removed from ``signoff/pending``. Clock pin slew
fell from 170 ps on 345 pins to 62.6 ps on 2. The slew misses left are small
overshoots on routed wires.

Hold at FF is unchanged: the same 151 ingest skid endpoints miss by up to
25.1 ps, although the repair after global routing met them with its 5 ps
margin on estimated wires. The scan input scan_in[0] misses hold at SS and
TT on two configuration registers. Port skew grew to 65.3 ps on seven
ingest port registers. The clock grouping moved the ingest registers'
clock arrival, and no step of the flow balances port registers against each
other. These misses are what the ECO stage was built for (hold at both corners
on extracted wires, slew and setup repair), and it has not run on this pass.

.. list-table::
   :header-rows: 1

   * - class
     - second pass
     - fourth pass
   * - setup, func, SS (WNS, TNS, endpoints)
     - -68.7 ps, -1.73 ns, 62
     - -10.3 ps, -0.03 ns, 4
   * - hold, func, SS / TT / FF
     - -3.4 / -4.7 / -22.4 ps, 151 at FF
     - -23.6 / -11.3 / -25.1 ps, 151 at FF
   * - slew, SS
     - 75 pins, worst 2.067 ns
     - 29 pins, worst 364.5 ps
   * - capacitance
     - one net at 119 fF
     - pass
   * - clock pin slew, TT
     - 170 ps, 345 pins
     - 62.6 ps, 2 pins
   * - port-register skew, SS
     - 51.4 ps, one register
     - 65.3 ps, 7 registers
   * - equivalence, gate-level simulation
     - pass (frozen RTL)
     - pass (changed RTL)
   * - DRC, LVS, routing, IR drop
     - pass
     - pass
   * - power, workload, TT
     - 60.3 mW
     - 60.4 mW
   * - global route overflow, use
     - 0, 19.5%
     - 0, 19.6%
   * - hold buffers (tree, global route)
     - 2,467, 463
     - 2,969, 335
   * - detailed route, 8 threads
     - 2 h 55 min, 39 GB
     - 2 h 51 min, 38.3 GB
   * - sign-off run
     - 55 min
     - 60 min

ECO stage
---------

The ECO stage then ran on this pass's routed database with ``make flow-eco
FLOW_THREADS=8`` at commit ``f3e1515`` (log
``build/flow/logs/asap7/slrx/base/eco.log``). Its figures before the
repairs, on the database's own extraction, agree with sign-off's at the slow
and fast corners (sign-off: -10.3 ps setup at SS, -25.1 ps hold at FF)::

    eco before:
      setup wns slow                -10.3
      hold wns slow                 -15.6
      hold wns fast                 -25.1
      hold tns fast                -607.2
      slew violations                  27
      clock pins over limit             5
      worst clock pin slew           68.5

The repairs took every class to its margin on the stage's mixed parasitics
(extracted wires for unchanged nets, placement estimates for changed ones).
Three clock nets were split for clock pin slew (6 group buffers), slew
repair added 11 buffers, setup repair resized 7 cells and added one buffer,
and hold repair found 957 endpoints under its 8 ps margin and added 391
buffers::

    eco_clock: clock net clknet_3_2_0_u_ingest.input_clock, 14 pins in 2 groups, each with its own buffer
    [INFO RSZ-0046] Found 957 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 391 hold buffers.
    eco repaired:
      setup wns slow                 11.8
      hold wns slow                  13.3
      hold wns fast                   8.0
      slew violations                   0
      clock pins over limit             0

The stage's count of new cells (988) is larger than the buffers that the
repairs report (409); the difference has not been traced.

Its detailed route did not end. The stage kept the wires of 106,706 nets
and removed those of 2,310, of which 1,312 for pins that its access check
found without a preferred access point. All 1,312 were SRAM pin nets, and
no standard-cell pin was among them, which suggests that macro pins carry no
preferred access point in the database at all; the check then removed those
wires without a cause, and their routes added to the first iteration's work. The router then swept the whole die in each
iteration, as in the third pass::

    [INFO DRT-0199]   Number of violations = 8350.
    [INFO DRT-0267] cpu time = 06:27:29, elapsed time = 00:51:36, memory = 41013.18 (MB), peak = 42560.87 (MB)
    [INFO DRT-0199]   Number of violations = 1197.
    [INFO DRT-0267] cpu time = 06:14:21, elapsed time = 00:50:22, memory = 40856.62 (MB), peak = 43576.82 (MB)
    [ERROR DRT-1231] Pin u_ingest.g_skid\[3\].stored\[23\]$_DFF_P_/D does not have access point

The third iteration stopped on a pin of ``u_ingest.input_data[3]``, a net
that had kept its wire and that the router ripped up. The stage removed that
net's wire and started the router again from its first iteration.
The second attempt's first iteration stood at 5,287 violations at 60% of
the die when the stage was stopped by hand, about 3 h 12 min after it began,
because its route, the final stage and the sign-off could not end within
the working period; its database was not written.

Clock arrival of the port registers
-----------------------------------

Port skew counts each register on a port path against the mean arrival of
all registers of ``clk`` (478.2 ps at SS). ``make clock-arrivals`` on the
sign-off run's SS database and parasitics, in func mode, lists each port
register's arrival and the cell that drives its clock pin
(``runs/clock_arrivals_04.rpt``)::

    mean arrival of all 12114 registers of clk 478.2 ps; 343 port registers, 7 over 50 ps from the mean, 6 of them driven by a group buffer
       offset   arrival  register                                                     clock driver
         65.3     543.6  u_ingest.input_user[3]$_DFF_P_                               cts_clock_buffer_12911085 BUFx12_ASAP7_75t_L
         59.8     538.0  u_ingest.input_user[0]$_DFF_P_                               cts_clock_buffer_12811084 BUFx12_ASAP7_75t_L
         59.6     537.8  u_ingest.input_last$_DFF_P_                                  cts_clock_buffer_12811084 BUFx12_ASAP7_75t_L
         54.8     533.0  u_ingest.input_user[2]$_DFF_P_                               cts_clock_buffer_12711083 BUFx12_ASAP7_75t_L
         54.7     533.0  u_ingest.input_user[5]$_DFF_P_                               cts_clock_buffer_12711083 BUFx12_ASAP7_75t_L
         54.6     532.9  u_ingest.input_user[6]$_DFF_P_                               cts_clock_buffer_12711083 BUFx12_ASAP7_75t_L
         50.5     528.7  u_estimator.u_power.element_power[21]$_DFF_P_                clkbuf_4_10__f_u_estimator.u_power.square_clk BUFx12_ASAP7_75t_L
         48.9     527.1  u_ingest.input_user[4]$_DFF_P_                               cts_clock_buffer_13411090 BUFx12_ASAP7_75t_L

The figures agree with sign-off's (65.3 ps, seven registers over). Six of the
seven, and the four next, hang on group buffers that the tree stage added for
clock pin slew (``cts_clock_buffer_*``), one level below their leaf net. The
timer's clock path of ``u_ingest.input_user[3]`` in the same database runs::

    clkbuf_3_7_0_u_ingest.input_clock/Y (BUFx12_ASAP7_75t_L)
    wire10944/Y (BUFx16f_ASAP7_75t_SL), a long-wire buffer
    cts_clock_buffer_12911085/Y (BUFx12_ASAP7_75t_L)
    u_ingest.input_user[3]$_DFF_P_/CLK

The clock grouping that took clock pin slew from 170 ps on 345 pins to
62.6 ps on two thus put these registers one buffer after the rest. The ECO
stage's own split of ``clknet_3_2_0_u_ingest.input_clock`` adds a level in
the same way to 14 pins, 13 of them ingest input registers.

The ECO stage has been changed for its next run (``flow/eco_lift.tcl``,
``flow/eco_clock.tcl``, ``flow/eco.tcl``, ``flow/eco.mk``):

- A session of its own between two extractions takes each group buffer that
  drives a port register more than 35 ps after the mean at the slow corner
  and lifts it onto the input net of the buffer that drove its net; a late
  port register on a leaf net of the tree itself (here
  ``u_estimator.u_power.element_power[21]``, 50.5 ps, on
  ``clkbuf_4_10__f_u_estimator.u_power.square_clk``) gets a buffer of its
  own beside it, driven from the leaf buffer's input net. Each edit stays
  only where placement estimates put its registers nearer the mean, and all
  stay only where the worst offset of all port registers does not rise. The nets
  that the kept edits change lose their wires, so the repair session
  estimates them from placement. Lifts made inside the repair session
  stopped its repairs on a test block (EST-0104), hence the separate
  session.
- The group buffers that the ECO stage inserts for clock pin slew are lifted
  in the same way, so that they add no level.
- Its figures give the worst port register offset from the mean before, after
  the repairs and after the route.
- The router routes the whole block afresh on the new guides by default
  (``SLRX_ECO_REROUTE=all``), as the route stage does, instead of keeping
  the wires of unchanged nets, which ran into DRT-1231 in both runs of the
  incremental route; the access check no longer counts macro pins.

On a small test block these changes ran to the end: with every group buffer
forced, the lifts brought their own registers nearer the mean but moved the
mean, the worst offset of all port registers rose from 2.3 to 21.3 ps on
placement estimates, and every edit was undone; with buffers of their own
forced on eight registers, each put its register further from the mean and
was undone; both runs routed to no violations. On the same test block, the
stage's setup repair crashed (signal 11 in the global router, from pin
swapping or buffering) when the stage read its own earlier result instead
of a route stage database and inserted no clock group before the repair,
with and without the lifts; the flow always reads the route stage's
database, where that did not occur.

On this block the changed stage ran up to its detailed route, which was
then stopped by hand for lack of time (``make flow-eco`` at commits
``24031bf`` and ``68ee711``). Its lift session found the same port registers
as sign-off and chose four group buffers and one register::

    eco lift: 343 port registers on clk, worst offset 65.3 ps from the mean at the slow corner, 11 over 35 ps, 10 under 4 group buffers
    eco lift: undone: cts_clock_buffer_12711083 from net10943 to clknet_3_7_0_u_ingest.input_clock, worst of 3 port registers 120.7 -> 150.5 ps (placement estimates)
    eco lift: undone: cts_clock_buffer_12811084 from net10943 to clknet_3_7_0_u_ingest.input_clock, worst of 2 port registers 127.9 -> 158.0 ps (placement estimates)
    eco lift: undone: cts_clock_buffer_12911085 from net10943 to clknet_3_7_0_u_ingest.input_clock, worst of 1 port registers 132.6 -> 162.5 ps (placement estimates)
    eco lift: kept: cts_clock_buffer_13411090 from net10942 to cts_clock_net_13111086, worst of 4 port registers 92.7 -> 61.5 ps (placement estimates)
    eco lift: kept: eco_port_buffer_0 from clknet_4_10__leaf_u_estimator.u_power.square_clk to clknet_0_u_estimator.u_power.square_clk, worst of 1 port registers 29.1 -> 26.8 ps (placement estimates)
    eco lift: worst offset of all port registers 132.6 -> 132.6 ps (placement estimates)

The six worst registers hang on three group buffers behind the long-wire
buffer ``wire10944`` (its net ``net10943``); lifting those buffers above it
puts the whole long wire on the leaf buffer and makes them later on
placement estimates, so the session undid it. The ECO stage therefore cannot close port skew on this
pass: the four registers at 48.5 to 48.9 ps and the estimator register at
50.5 ps get earlier, and the six ingest input registers at 54.6 to 65.3 ps
stay. Placement estimates also read these offsets about twice as large as
the extraction does (132.6 against 65.3 ps for the worst), so the session's
judgement is only a direction. The fix is in the tree: these registers get their
clock from the leaf buffer ``clkbuf_3_7_0_u_ingest.input_clock`` through a
long-wire buffer and a group buffer, where most ingest input registers
hang directly on a leaf net of the gated tree, so the tree stage would need the group buffers in place
before balancing, or a leaf buffer beside these registers, so that the
builder balances them. That means a pass from the tree stage on.

The repair session after the lifts ran at this block's size. Its figures
before and after the repairs (extracted wires, placement estimates for the
changed nets) are those of the first run but for setup after repair (+11.8
ps in the first run), with the port register offset added::

    eco before:   setup wns slow -10.3, hold wns fast -25.1, slew violations 27, port register offset 65.4
    eco repaired: setup wns slow  10.0, hold wns fast   8.0, slew violations  0, port register offset 67.1

The offset rises after the repairs; which repair moves it has not been
traced. At commit ``24031bf`` the legalization then stopped (DPL-0033): the
buffer that the lift session gave ``element_power[21]`` stood on its
register, counted as an unchanged cell and stayed locked. From commit
``68ee711`` such buffers are never locked, and the legalization passed::

    eco: 988 cells added (6 clock), 3 removed, 7 resized, 1 others moved
    eco: 0 nets keep their wires, 109009 lose them, 110002 nets to route

The full route's pin access took 8 min 21 s; the detailed route was stopped
by hand in its first iteration, so neither its time nor its result is
known.

ECO stage, full route
---------------------

The changed ECO stage then ran to its end on this pass's routed database
with ``make flow-eco FLOW_THREADS=8`` at commit ``e299f71`` (the stage's
files as at ``68ee711``), in 3 h 12 min. Its lift session made the same
choices as in the runs before (one group buffer lifted, one register on a
buffer of its own), its repair session added 6 clock group buffers on 3
nets, 11 slew buffers on 8 nets, one setup buffer and 6 resized cells, and
398 hold buffers for 976 endpoints under its 8 ps margin::

    [INFO RSZ-0046] Found 976 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 398 hold buffers.
    eco: 988 cells added (6 clock), 3 removed, 7 resized, 1 others moved
    eco: 0 nets keep their wires, 109009 lose them, 110002 nets to route

The whole block was then routed afresh. Pin access took 8 min 26 s, and the
detailed route ended with no violation after 2 h 42 min with 8 threads and
a 44.1 GB peak, against 2 h 51 min and 38.3 GB for the route stage::

    [INFO DRT-0199]   Number of violations = 21716.
    [INFO DRT-0267] cpu time = 05:35:23, elapsed time = 00:44:47, memory = 40156.89 (MB), peak = 41785.34 (MB)
    [INFO DRT-0199]   Number of violations = 2700.
    [INFO DRT-0267] cpu time = 08:24:28, elapsed time = 01:08:44, memory = 39412.62 (MB), peak = 44110.66 (MB)
    [INFO DRT-0199]   Number of violations = 1684.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:15:19, elapsed time = 02:42:13, memory = 38215.05 (MB), peak = 44110.66 (MB)

The stage's figures before its repairs, after them (extracted wires, with
the changed nets estimated from placement) and after the route (its own
extraction of the routed result)::

                                 before   repaired      after
    setup wns slow                -10.3       10.0       10.4
    setup tns slow                -30.6        0.0        0.0
    hold wns slow                 -15.6       13.3       -2.2
    hold tns slow                 -15.6        0.0       -2.2
    setup wns fast                173.3      176.6      196.8
    setup tns fast                  0.0        0.0        0.0
    hold wns fast                 -25.1        8.0       -6.2
    hold tns fast                -618.3        0.0      -33.8
    slew violations                  27          0         18
    capacitance violations            0          0          0
    clock pins over limit             5          0          0
    worst clock pin slew           68.5        0.0        0.0
    port registers                  343        343        343
    port register offset           65.4       67.1       68.8

Setup and clock pin slew held through the route. Hold and slew did not: the
fresh route gave other wires than the placement estimates of the changed
nets, and the 8 ps hold margin and the slew repair's estimates left hold
misses of -6.2 ps at the fast corner and 18 slew pins once the wires were
extracted. A repair on the extracted routed result with an incremental
route of the few nets that it changes is the step that the stage lacks.
The routed block holds 110,211 cells, and utilization rose to 53.18%
(``make targets-check``).

Sign-off after the ECO stage
----------------------------

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` at the same
commit then ran the final stage, the GDS, the abstract and the views on the
ECO stage's database, and the whole sign-off run (61 minutes), which wrote
``runs/signoff.csv``::

    SIGNOFF FAIL slrx (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its failures were three rows of ``signoff/pending`` under which nothing
failed any more: setup and hold at SS, and clock pin slew. Every other miss
stood on a listed row::

    fail slew/func/SS: 18 pins over; worst scan_lockup_8_18/D 0.3888 ns (at most 0.32), hold14710/A 0.3749 ns (at most 0.32)
    fail slew/func/TT: 2 pins over; worst output349/A 0.321 ns (at most 0.32), output387/A 0.3206 ns (at most 0.32)
    fail hold/func/TT: -0.0016 ns (at least 0), scan_in[2] to u_sensing.rec_tdata[28]$_DFFE_PP_/SI; 1 of 25236 endpoints miss, by 0.0016 ns in all
    fail hold/func/FF: -0.006156 ns (at least 0), u_ingest.input_data[55]$_DFF_P_/QN to u_ingest.g_skid[5].stored[75]$_DFF_P_/D; 9 of 25236 endpoints miss, by 0.02767 ns in all
    fail port_skew/func/SS/clk: 0.068819 ns (at most 0.05), u_ingest.input_user[3]$_DFF_P_/CLK at 0.5431, mean 0.4743; 6 of 342 port registers over

Shift mode misses hold at TT and FF on the same endpoints. The sign-off
figures agree with the ECO stage's own after its route (setup +10.4 ps at
SS, hold -6.2 ps at FF, 18 slew pins at SS, port register offset 68.8 ps).
The project's own checks in the same command: scan flush and four-state
reset pass on the final netlist, the register file report and the views
check as below, and the targets check misses utilization (53.18%) on its
listed row.

.. list-table::
   :header-rows: 1

   * - class
     - fourth pass, route stage
     - fourth pass, ECO stage
   * - setup, func, SS
     - -10.3 ps, 4 endpoints
     - +10.4 ps
   * - hold, func, SS / TT / FF
     - -23.6 / -11.3 / -25.1 ps, 151 at FF
     - +2.5 / -1.6 / -6.2 ps, 9 at FF
   * - slew, SS / TT
     - 29 pins, worst 364.5 ps / pass
     - 18 pins, worst 388.8 ps / 2 pins, 321.0 ps
   * - clock pin slew, TT
     - 62.6 ps, 2 pins
     - 42.9 ps
   * - port-register skew, SS
     - 65.3 ps, 7 registers
     - 68.8 ps, 6 registers
   * - cells, utilization
     - 109,225, 53.06%
     - 110,211, 53.18%
   * - wire length, vias
     - 812,327 um
     - 813,075 um, 1,059,780
   * - IR drop, power
     - 0.71%, 60.4 mW
     - 0.71%, 60.4 mW
   * - DRC, LVS, routing
     - pass
     - pass
   * - detailed route, 8 threads
     - 2 h 51 min, 38.3 GB
     - 2 h 42 min, 44.1 GB
   * - sign-off run
     - 60 min
     - 61 min

Port register taps
------------------

The lift of one level could not help the six worst registers, so the lift
session was changed again (``flow/eco_lift.tcl``, commit ``056ddfa``) and
tried alone on this pass's routed database and its extraction, outside the
stage, with 4 threads:

- The late group buffers that hang on one net move together, the latest
  first, and are tried on every net above them in their tree, through
  buffers only, up to the output net of their clock gate; they go to the
  net that brings their registers nearest the mean. A late register on a
  leaf net of the tree gets a buffer of its own, tried on the same nets.
- A candidate that pushes any other port register beyond 45 ps from the
  mean (5 ps inside sign-off's 50 ps), or further than it stood, is
  refused. Without this rule the first trial put group buffers on the output
  net of the ingest's clock gate (an ``ICGx1``), which then slowed the whole
  gated tree, and the worst of all port registers rose from 64.0 to
  139.8 ps, so the global check undid every edit. Moved one by one, each
  group buffer slowed the net that the next would leave, hence the moves
  together.
- Clock wires are estimated on M5 and M6, as in the tree stage, instead of
  the platform's clock value, which has three times their resistance: the
  worst port register now reads 64.0 ps on placement estimates, against
  65.3 ps extracted and 132.6 ps before.

The session's lines::

    eco lift: try cts_clock_buffer_12811084, cts_clock_buffer_12711083, cts_clock_buffer_12911085 on clknet_1_1_0_u_ingest.input_clock, worst of 6 port registers 4.1 ps, 0 other port registers pushed
    eco lift: try cts_clock_buffer_12811084, cts_clock_buffer_12711083, cts_clock_buffer_12911085 on u_ingest.input_clock, worst of 6 port registers 16.6 ps, 65 other port registers pushed u_ingest.input_data[0]$_DFF_P_/CLK 25.0 -> 133.2 ps
    eco lift: moved: cts_clock_buffer_12811084, cts_clock_buffer_12711083, cts_clock_buffer_12911085 from net10943 to clknet_1_1_0_u_ingest.input_clock, worst of 6 port registers 64.0 -> 4.1 ps (placement estimates)
    eco lift: moved: cts_clock_buffer_13411090 from net10942 to clknet_1_1_0_u_ingest.input_clock, worst of 4 port registers 76.2 -> 6.0 ps (placement estimates)
    eco lift: kept: eco_port_buffer_0 from clknet_4_10__leaf_u_estimator.u_power.square_clk to u_estimator.u_power.square_clk, worst of 1 port registers 57.4 -> 38.0 ps (placement estimates)
    eco lift: worst offset of all port registers 64.0 -> 38.0 ps (placement estimates)

These are placement estimates of a session that repairs nothing; the ECO
stage with this session, its repairs, route and sign-off have not run, so
port skew stays open until they do. The estimator register, the worst after
the moves at 38.0 ps, stays within the limit on these estimates.

Outline for the next pass
-------------------------

The routed block's 53.18% is over its band because of hold buffers: the
10 ps hold uncertainty needs one on nearly every direct register-to-register
transfer, and 3,304 of the route stage's 109,225 cells are hold buffers.
At 52%, the routed area of this pass (34,231 um2 of cells, taps and macros
before the ECO stage) would need a 65,830 um2 core, a 68,434 um2 die,
above the specification's die area band (66,000 to 68,100 um2). The
largest 4:1 outline on the site and row grid inside the band is 130.41 x
521.64 um (68,027 um2, commit ``cf0ce21``, specification, section
Floorplan); ORFS snaps its core to 65,341 um2, where the same area is
52.39% and the ECO stage's result 52.51%.

A trial of that outline ran from the floorplan to global routing with 4
threads (``make flow-cts``, then ORFS's global route step, on the RTL and
synthesis of this pass), beside the ECO stage's route. The floorplan check
passes on it (51.1% at global placement), and against this pass at the same
points:

.. list-table::
   :header-rows: 1

   * - figure
     - this pass
     - 130.41 x 521.64 um
   * - setup endpoints short after the tree, before repair
     - 145
     - 182
   * - worst setup after the tree's repair, placement estimates
     - -11.7 ps, -30.1 ps in all
     - -10.0 ps, -27.0 ps in all
   * - worst hold after it
     - +4.6 ps
     - +4.3 ps
   * - hold buffers, tree and global route
     - 2,969 and 335
     - 2,415 and 265
   * - clock group buffers
     - 143 on 58 nets
     - 141 on 65 nets
   * - global route overflow, use
     - 0, 19.6%
     - 0, 19.15%
   * - worst setup after the global route repair
     - +0.5 ps
     - +0.8 ps

The wider die gives 624 fewer hold buffers through global routing. Its
detailed route, ECO stage and sign-off have not run.

Next
----

The remaining misses of this pass are small (hold -6.2 ps on 9 endpoints,
20 slew pins, port skew 68.8 ps) and come from the ECO stage's fresh route,
which its repairs on estimated wires could not foresee, and from the six
ingest input registers that its old lift session left. The next pass runs
on the 130.41 x 521.64 um outline from the floorplan on (``make signoff``
at the head of main, about eight hours of stages with the ECO stage's full
route), with the ECO stage's new lift session. The ECO stage then needs a
second repair on the extracted routed result, with an incremental route of
the few nets that it changes, for the hold and slew that the fresh route
moves; detailed routing time (2 h 42 min to 2 h 51 min with 8 threads, 44
GB) and ``make signoff`` as one command, about eight hours of stages, stay open.
