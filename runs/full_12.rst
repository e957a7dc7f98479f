Twelfth pass: the first two pairs' estimates by row 4, and the fix stage's route check
======================================================================================

The eleventh pass's RTL met the turnaround only for one-layer QPSK with two
DMRS symbols and RSRP off: with three or four DMRS symbols, or with RSRP on,
the first LLR beat came 110 cycles after the decode result. Its fix stage
also never ended its route check without a marker. This pass mends the
turnaround and lays the block out with ``make signoff THREADS=8
FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from an empty ``build/`` in a clean
checkout, with the fix stage's rounds run by hand and the stage cut to one
round (below). Every stage ran with 8 threads on a machine of 15 cores and
47 GB.

The second pair's estimate
--------------------------

The second pair of a one-layer job joins the duo program at row 5 only if its
estimate is written by then. It is the odd pair between the first two groups,
so it needs both groups in the two DMRS symbols of the first data symbol.
With three or four DMRS symbols the estimator read the first group in its
other DMRS symbols before it started the second group, and the second pair's
last write came at row 6 (later with four). With RSRP on, the estimator held
each read pair of the first DMRS symbol for five cycles for the power
squarer, which takes one value a cycle and held two reads, and the write came
at row 8. Either way the pair missed the join and ran in the modulo program
38 rows later.

Commit ``26960bc`` visits the first two groups of a job with three or four
DMRS symbols in the first data symbol's two DMRS symbols first and in the
other symbols afterwards, each visit ending with the idle read cycle that a
group had. The Gold x1 state is common to every symbol and follows the
group, so it is saved at the end of the first group's first visit and
restored after the second group's. The squarer now buffers four reads, and
the estimator counts the reads of the first DMRS symbol that it has
requested and the squarer has not yet taken, and holds a read pair only while
more than two are outstanding. The estimates, the RSRP sum and every output
are unchanged, since only the order of the reads changes.

The turnaround run was widened to every format with two, three and four DMRS
symbols and with RSRP off and on (60 measurements, commit ``87b7f37``). It
failed on the eleventh pass's RTL with 110 cycles for one-layer QPSK in nine
cases, and passes on this RTL:

.. list-table::
   :header-rows: 1

   * - format
     - before (cycles)
     - after (cycles)
   * - one-layer QPSK, 2 DMRS symbols, RSRP off
     - 64
     - 64
   * - one-layer QPSK, 3 or 4 DMRS symbols, or RSRP on
     - 110
     - 64
   * - every other format, every setting
     - 59 to 62
     - 59 to 62

``signoff run signoff/slrx.toml --only lock,design,bench,coverage,mutants``
at commit ``1775cf0`` passed: 12 bench runs, turnaround 64 cycles, 3,168
cycles a symbol, lines 99.29%, branches 98.03%, mutants 30 of 30 and 19 of 20
(the RSSI ``last_result`` survivor). ``make bench-sizing`` gives 81 cycles at
NUM_CMAC = 3 and 111 at NUM_CMAC = 1, where it now fails on its 84-cycle
limit: no duo program exists at 1, and one with the present operations could
not come within 84 (specification, section Sizing). That miss is open.

Layout
------

The checkout was made at commit ``26960bc`` and ``make signoff`` started at
15:21 UTC. It was brought to ``1775cf0`` during the repair stage's detailed
route, before the fix stage took its input stamp; no input of an earlier
stage changed (every ``build/flow/*.inputs`` matched the files of the final
commit).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 98,215 cells (97,894 in the eleventh pass)
   * - placement
     - setup +2.2 ps after detailed placement
   * - clock tree
     - 1,810 hold buffers, then setup +0.1 ps and hold +3.8 ps
   * - global route
     - no overflow, 1,008,954 um of wire
   * - repair stage, before and after its repairs
     - setup -9.5 then +16.5 ps at SS, hold -0.5 then +12.0 ps at FF, 1,285
       hold buffers, on the global router's estimates
   * - repair stage, detailed route
     - 1 h 8 min 37 s, peak 29.9 GB, 0 violations; routed database at
       17:31 UTC (2 h 10 min from the start)
   * - repair stage, on the route's extraction
     - setup -3.4 ps at SS, hold -16.7 ps at FF
   * - fix stage, flow mode
     - setup +12.7 ps at SS before and after (no swap needed), 358 cells
       slowed for hold, 9 drivers made faster for slew, 5 hold buffers, 13
       slew buffers; hold at FF +3.0 ps, 0 slew violations, on the stage's
       estimate for the new nets
   * - fix stage, shift mode
     - 2 hold buffers at scan inputs
   * - fix stage, route of the 38 changed nets, on its extraction
     - setup -19.6 / +138.4 / +191.5 ps and hold +16.0 / +11.4 / +3.1 ps at
       SS / TT / FF; 1 router violation left to the check (a short between
       ``eco_fix_hold_2_net`` and ``clknet_leaf_21_clk_regs``)
   * - fix stage, route of the 24 nets of the check's markers
     - setup -22.3 ps at SS (-716.5 ps total), hold +3.1 ps at FF, 0 router
       violations

The setup miss is the fix stage's own. Its slew repair put one BUFx4f
(``eco_fix_slew_18``) halfway between the BUFx24 driver of ``net7401`` and
the centroid of its 123 loads, the estimate loader's buffer registers, and
moved every load to it. Routed, it drives 77.4 fF with 257 ps of slew at its
output and 296 ps at its far pins, and adds 101.5 ps, so the path from
``u_core_reset.second_stage`` to ``u_eq_core.u_est_loader.buffer[139]`` ends
at -22.3 ps. The stage's own estimate before the route read +12.7 ps. A slew
buffer sized for its load, or several for a net this wide, is the next
attempt; it was not made in this pass.

The route check's markers
-------------------------

In the eleventh pass the fix stage's route check ended every round from the
fourth with one corner spacing marker around ``net6074``, and in three rounds
in a row the router routed both nets of the same M2 marker at one cell's pins
(``_128302_``, an AOI22x1, with ``net6074`` on A2 and ``_014813_`` on Y) and
counted no violation, while the check in the next session found the marker
again. Three changes were tried, and none is kept:

.. list-table::
   :header-rows: 1

   * - with each marker's nets, the route also
     - result
   * - releases the nets of every earlier round (eleventh pass's block,
       outside ``make``)
     - 1 marker after each of rounds 7 to 9
   * - releases every signal net within 0.2 um of the marker (eleventh
       pass's block, outside ``make``)
     - 10, then 14 markers (49 nets in the first route, 111 in the second)
   * - blocks each earlier marker's gap with a routing obstruction
     - eleventh pass's block, from its fourth route: 1, 1, then 0 markers;
       this pass's block: the route after 36 obstructions kept 28 violations
       after 16 of its passes and was stopped (commit ``a1dd337``)
   * - blocks only the gaps that two checks found (commit ``c3b0206``)
     - this pass's block: 7 obstructions, and the route kept 15 violations
       through 58 passes and was stopped

On this block the fix stage's first check found 36 markers of routed nets,
most of them corner spacing and end-of-line markers between the slew buffer
net ``eco_fix_slew_6_net`` (84 loads, the estimate store's read selects) and
the estimate store's read data nets, and 220 markers that name no routed net.
The route of the 24 nets at them left 15, all corner spacing on M2 and M3
(9 with ``eco_fix_slew_6_net``, 3 with ``net7117``)::

    check           1    2
    markers         36   15
    nets released   24   -

Commit ``66919c1`` returns to the plain release of ``cb398fa`` with one round:
the check after it prints the markers left as a warning (FLW-0947), and the
stage ends with that route's database, leaving the markers to sign-off's
routing and DRC checks. The stage's sessions had already run as that commit
runs them: the flow and shift sessions, the first route and the first check
under ``make`` at ``1775cf0``, and the check, the route of the 24 nets
(``eco_route_1.odb``, no obstruction placed) and the second check by hand with
the stage's own commands at ``c3b0206``; the scripts of those commits differ
from ``66919c1`` only where obstructions are written and placed. The make
call was therefore stopped, the input stamp written for ``66919c1``,
``eco_route_1.odb`` copied to ``build/flow/eco.odb`` as the stage's recipe
does, and a second ``make signoff`` call continued from the final stage at
19:34 UTC.

Sign-off
--------

The second call (19:34 to 20:35 UTC) ran the final stage, the views, the
whole ``signoff run signoff/slrx.toml --record`` and the own checks. It ended
SIGNOFF FAIL with 25 checks passed, routing and DRC failed, and slack open on
the setup row that was already listed::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.022314 ns ... to u_eq_core.u_est_loader.buffer[139]$_SDFFE_PP0P_/D;
          60 of 26072 endpoints miss, by 0.7165 ns in all
    FAIL  routing      5 of 7 items passed
          fail rules/Corner_Spacing/M2: 11 ...   fail rules/Corner_Spacing/M3: 4 ...
    FAIL  drc          3 of 5 items passed
          fail rule/M2.S.6: 1 at (95.86, 174.28)   fail rule/M3.S.6: 1 at (101.11, 168.96)

The routing markers are the 15 that the fix stage's second check printed,
and the DRC markers are two of them, both at ``net7117``, in the 149 of 742
windows that the deck ran on. Both are now listed in ``signoff/pending`` with
the setup row, so a run on this build would end SIGNOFF OPEN; that run was
not made.

.. list-table::
   :header-rows: 1

   * - figure
     - twelfth pass
     - ninth pass
   * - setup at SS / TT / FF, func
     - -22.3 / +136.3 / +188.9 ps
     - +30.9 ps at SS
   * - hold at SS / TT / FF, func
     - +16.0 / +9.0 / +2.3 ps
     - +12.3 / +8.1 / +3.0 ps
   * - placed cells, utilization
     - 106,336, 52.20%
     - 111,598, 52.71%
   * - power, workload at TT
     - 60.6 mW
     - 60.5 mW
   * - static IR drop
     - 1.14% (7.95 mV, VSS)
     - 0.76%
   * - port-register skew, clock pin slew
     - 39.9 ps, 44.9 ps
     - 44.2 ps, 50.6 ps
   * - register file read slack, worst port
     - 23.6 ps (port 0)
     - 114.6 ps (port 3)

Equivalence, gate-level simulation of both netlists, LVS, IR drop, power,
the clocks and the turnaround goals passed. The own checks passed: 16 scan
chains flushed, no control output unknown after reset, every register file
port positive, SLVT 1.09%, utilization 52.20%, and the views.

Open after this pass: the setup miss behind the fix stage's slew buffer, the
15 corner spacing markers, and the NUM_CMAC = 1 turnaround (111 against 84).
The next fix stage should size a slew buffer for its load, or split a wide
net among several, which would also keep ``eco_fix_slew_6_net`` out of the
SRAM's pin field where most markers lie.
