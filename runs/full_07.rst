Seventh pass: the third attempt at the fix stage's route
=======================================================

This pass is the third attempt at the one item that the clean run of the
sixth pass left open (``runs/full_06.rst``): an end-of-line keep-out on M5
and its two M5.S.2 markers between ``eco_fix_slew_3_net``, which the fix
stage's route session routed, and the wire of ``_010319_``, which that
session held as special wiring. Every stage ran with 8 threads on the
machine of the sixth pass (15 cores, 47 GB).

The attempt
-----------

The router checks neither the end-of-line rules nor corner spacing at the
shapes of a special net, and the two earlier attempts either left the
changed nets beside held line ends (every other wire held, commit
``9d023a8``) or moved the same blind spot to the far ends of 6,503 rerouted
neighbours (commit ``ff37f80``, 80 violations). The third attempt keeps the
held route of the changed nets and then routes the whole block once more,
with every wire a routed net and its global route guides made again
(``flow/eco_route.tcl``, ``flow/eco_hold.tcl``): with every net routed, the
router runs incrementally, routes no net again in its first passes, reads
every window's shapes with all of its rules, and from its fourth pass rips
up and mends only the nets at what it finds.

First run: the route after the release in the same session
-----------------------------------------------------------

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS="--release --record"``
at commit ``bea2f06``, in a fresh clone whose ``build/`` was empty, ran from
19:42 to 21:43 UTC and stopped in the fix stage. The stages up to the fix
stage repeated the sixth pass: the repair stage's detailed router left
21,543, 2,522, 1,796, 41, 3, 3 and 0 violations after its iterations,
in 54 min 38 s with a peak of 30.6 GB (49 min 9 s and 30.2 GB in the sixth
pass), and the fix stage's sessions made the same changes (342 cells slowed
for hold, 6 drivers made faster for slew, 2 hold and 4 slew buffers, 12
nets to route; nothing in shift mode) with the same figures (setup +2.1 ps
at SS before the route, hold +11.8, +10.3 and +3.0 ps at SS, TT and FF).
The held route of the 12 nets took 26 violations and then none, as before.

The route of the whole block then stopped at once on DRT-0218 ("Guide is
not connected to design") for over a thousand nets, and its log showed
the router reading 110,000 special nets again. The router keeps its own
copy of the design from its first run in a session and takes later
database changes only as edits, so it never saw the release of the held
wires. Commit ``69679d7`` therefore runs the route of the whole block in a
session of its own (``SLRX_ECO_ROUTE_STEP=block``), after the held route's
session has written ``eco_held.odb``.

Second run: the route of the whole block in its own session
-----------------------------------------------------------

The same ``make signoff`` command at commit ``69679d7``, in the same clone,
started at 21:46 UTC. Its content stamps left every stage before the fix
stage as the clean run at ``bea2f06`` had built it (their inputs did not
change), and it ran the fix stage again in full: the renaming and
extraction, the flow-mode session (8 min), the extraction, the shift-mode
session (3 min) and the held route (3 min), with the same changes and
figures as above, and then the new session::

    eco route: 0 nets to route
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 586.
    [INFO DRT-0267] cpu time = 01:55:22, elapsed time = 00:15:22, memory = 25259.39 (MB), peak = 27211.39 (MB)
    [ERROR DRT-1231] Pin u_ingest.u_rssi.g_sum\[15\].stored\[17\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_ingest.u_rssi.g_sum\[11\].stored\[5\]$_DFF_P_/SI does not have access point
    eco_route_block: ... the wire of _009797_ is removed
    eco_route_block: ... the wire of _009916_ is removed

The first pass over the block found 586 violations among the existing
wires, which the router had not reported when it routed them (the repair
stage's route ended with none, the held route with none). The router then
stopped in its second pass on the same two scan inputs as on the fifth
pass's block (DRT-1231), and the stage removed those two nets' wires and
started the route again from its pin access, as it is written to do. The
restarted route read 1,172 violations in its first three passes (each
marker twice; the router's copy of the design within the session kept the
first start's markers) and then 586 in every pass up to its 64th, and the
stage stopped on its own check (FLW-0942) at 23:24 UTC::

    [INFO DRT-0195] Start 64th optimization iteration.
    [INFO DRT-0199]   Number of violations = 586.
    [INFO DRT-0267] cpu time = 04:35:01, elapsed time = 00:38:36, memory = 25486.67 (MB), peak = 28174.36 (MB)
    [ERROR FLW-0942] 586 routing violations remain, listed in build/flow/reports/asap7/slrx/base/eco_route_block_drc.rpt

The router's list (``eco_route_block_drc.rpt``) holds:

.. list-table::
   :header-rows: 1

   * - kind
     - layer
     - count
     - nets
   * - Lef58EolKeepOut
     - M5
     - 3
     - ``_010319_`` and ``eco_fix_slew_3_net``, at (56.78 to 56.81, 123.64 to 123.67) um
   * - Lef58SpacingEndOfLine
     - M5
     - 1
     - the same place
   * - Metal Spacing
     - M1
     - 213
     - each with a clock net; 524 of the 582 against VDD or VSS
   * - Metal Spacing
     - M2
     - 368
     - as above
   * - Metal Spacing
     - M5
     - 1
     - ``net9961`` and a clock net

So the router, reading every window with all of its rules, found the
sign-off item exactly (the same two nets and place as sign-off's routing
check in the sixth pass), but did not mend it in 60 passes of repair. The
582 metal spacing markers were not reported by sign-off's routing or DRC
checks on the same wiring in the sixth pass; every one has a clock net,
whose non-default rule doubles the spacing, and the supply rails are fixed
shapes, so they are likely that rule met at the cells' pins next to the
rails, which no layout rule asks for (reasoned from the list, not
measured). Neither class moved in 60 passes.

The attempt was reverted (commit ``dfd50a9``: the fix stage's route is the
held route alone again, the flow content of commit ``8ea81c9``).

What is open
------------

The M5 end-of-line keep-out and its two M5.S.2 markers stay in
``signoff/pending`` after three attempts, with the clean run's figure (one
place, 4 routing markers and 2 DRC markers). What limits it: the router
does not check the end-of-line rules or corner spacing against held special
wiring, and given every wire as routed nets it finds the place but does
not reroute it, so closing it needs a change that moves one of the two
wires by other means (for example an ECO that moves the slew buffer or
blocks the keep-out region for the changed net), which has not been tried.

The sign-off run with the open list
-----------------------------------

With the fix stage's route back to the held route alone (commit
``dfd50a9``; the open list and records at ``8f4fa81``), ``make signoff
THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran in the same clone from
23:39 to 00:34 UTC (54 min 27 s): the fix stage in full (14 min, with the
route session's figures of the sixth pass: setup +4.2 ps at SS, hold
+11.8, +10.3 and +3.0 ps at SS, TT and FF, no routing violation), the final
stage, GDS, abstract and views, the whole sign-off run and the project's own
checks. The stages before the fix stage were the clean run's at commit
``bea2f06``, whose inputs to them are the same. Its last lines::

    OPEN  routing      5 of 7 items passed, 1017 s
    OPEN  drc          3 of 4 items passed, 1224 s
    SIGNOFF OPEN slrx (not signed off): 26 passed; open: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock passed, and every other check passed with setup +4.2 ps (SS,
func) and hold +3.0 ps (FF, both modes). The recorded figures equal the
committed ``runs/signoff.csv`` of the sixth pass's clean run, so the file
did not change. The project's own checks passed: scan flush of 16 chains
(2,397 bits each), reset unknowns, the register file's read ports (worst
+83.0 ps on port 1; ``runs/regfile_ports.rpt`` is this run's, 0.1 ps off
the fifth pass's on port 3), targets (52.55%, SLVT 0.81% of 110,284 cells)
and views. The picture ``runs/layout.png`` is this run's final database.
This run is not one ``make signoff`` from a clean checkout: its earlier
stages came from the clean run at ``bea2f06``, and the make at the current
flow from a clean checkout (about 2 h 30 min) has not run.
