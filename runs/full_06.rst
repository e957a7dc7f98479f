Sixth pass: the whole flow from a clean checkout, and the recorded sign-off run
=============================================================================

This pass is the first ``make signoff`` from a clean checkout with an empty
``build/``, as one command, whose whole sign-off run is recorded in
``runs/signoff.csv``, and a second attempt at the fix stage's route that
was reverted. Every stage ran with 8 threads. The machine
was a new one of the same kind (15 cores, 47 GB), and it ran every stage
about three times faster than the machine of the fifth pass; the times
below are this machine's.

The clean run
-------------

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` at commit
``5d72077``, in a fresh work tree whose ``build/`` was empty, ran from
12:59 to 15:27 UTC: 2 h 27 min 30 s in all. The stages' databases were
written at these times (from the files' times):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis
     - 13:01
     - 2 min
   * - floorplan
     - 13:02
     - 1 min
   * - global placement and scan stitch
     - 13:06
     - 4 min
   * - repair and detailed placement
     - 13:08
     - 2 min
   * - clock tree
     - 13:14
     - 6 min
   * - global route
     - 13:21
     - 7 min
   * - repair stage (``eco_routed.odb``), with the detailed route
     - 14:31
     - 70 min (detailed route 49 min 9 s)
   * - fix stage (``eco.odb``)
     - 14:48
     - 17 min
   * - final stage, GDS, abstract and views
     - about 15:03
     - about 15 min
   * - whole sign-off run and the project's own checks
     - 15:27
     - about 24 min

The run reproduced the fifth pass exactly where both were measured: the
repair stage routed the same 110,057 nets and its detailed router left
21,543, 2,522, 1,796, 41, 3, 3 and 0 violations after its iterations, as in
the fifth pass, in 49 min 9 s with a peak of 30.2 GB (2 h 24 min and 30.4
GB on the fifth pass's machine). Pin access took 3 min. The fix stage made
the same changes (342 hold swaps, 6 slew swaps, 2 hold and 4 slew buffers,
12 nets to route) and its route session read the same figures as at commit
``9d023a8``: setup +4.2 ps at SS, hold +11.8, +10.3 and +3.0 ps at SS, TT
and FF, and no slew, capacitance or routing violation.

Its whole sign-off run ended SIGNOFF FAIL with 25 checks passed and two
failed, on one place::

    FAIL  routing      5 of 7 items passed, 1050 s
            fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: _010319_ and eco_fix_slew_3_net at 56.784 123.651 um, ...
            fail rules/Lef58SpacingEndOfLine/M5: 1 in .../routing/violations.txt: _010319_ and eco_fix_slew_3_net at 56.796 123.651 um
    FAIL  drc          3 of 4 items passed, 1303 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (56.80, 123.67) in slrx, (56.80, 123.64) in slrx; stock blocks have none

Slack (36 items), electrical (13), clocks (16), equivalence, gate-level
simulation, LVS, IR drop and the rest passed, with setup +4.2 ps and hold
+3.0 ps. The lock check had nothing to compare in that work tree and was
not applicable there. The project's own checks passed: scan flush of 16
chains, reset unknowns, the register file's read ports (worst 83.0 ps, on
port 1), targets and views.

The fix stage's route: second attempt
-------------------------------------

The one violation is between ``eco_fix_slew_3_net``, a net that the fix
stage's route session routed, and the wire of ``_010319_``, which the
session held as special wiring. The detailed router reported no violation
at its end: it does not check an end-of-line rule at the line end of a
fixed shape, so a new wire can end beside a held wire's line end and
neither side sees it. The second attempt (commit ``ff37f80``; ``flow/eco_hold.tcl``,
``flow/eco_route.tcl``) held only the nets that have no shape within 1 um
of the changed nets' global route guides, and left the others to the
router as routed nets that it may mend. The guides
are gcells of 0.57 um and the new wires stay inside them, so a held wire
lies more than a micron from any new wire, far beyond the reach of any
spacing or end-of-line rule of M2 to M7.

The new route session was run alone on the fix stage's own shift-mode
database of the clean run (``eco_fix_shift.odb``, which the stage's
earlier sessions made with unchanged scripts), with the stage's own
arguments::

    eco route: 12 nets to route
    eco route: 103548 nets held with 1648206 shapes, 6503 routed nets beside the changed nets left to the router
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:07:44, elapsed time = 00:18:01, memory = 19885.50 (MB), peak = 21870.43 (MB)
    eco route: 103548 held nets released
    eco route: slow    setup wns     4.2 tns      0.0  hold wns    11.1 tns      0.0
    eco route: typical setup wns   138.6 tns      0.0  hold wns     9.6 tns      0.0
    eco route: fast    setup wns   198.7 tns      0.0  hold wns     2.3 tns      0.0
    eco route: 0 slew violations, 0 capacitance violations, 0 routing violations

The router took 18 minutes and 21.9 GB, against 5 min 25 s and 8.5 GB with
every other net held, because it routes the windows of the 6,503 nets
beside the changed ones again. Its result was put in place as the fix
stage's result (``build/flow/eco.odb`` and ``eco.sdc``, and ORFS's
``5_route.odb`` and ``.sdc``), and the stage's input stamp was written by
``make`` for commit ``ff37f80``, so that ``make signoff`` went on from the
final stage without running the fix stage's timing sessions again. Those
sessions' scripts did not change, and at a fixed thread count they repeat
exactly (they did between the fifth pass and this one); the fix stage as
one make step at ``ff37f80`` has not run.

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` from the
project's own checkout at ``ff37f80`` then built the final stage, GDS,
abstract and views from that result and ran the whole sign-off (16:49 to
about 17:30 UTC). It ended SIGNOFF FAIL with 26 checks passed, the lock
among them, and routing and DRC failed::

    FAIL  routing      5 of 10 items passed, 1301 s
            fail rules/Corner_Spacing/M2: 5 ...
            fail rules/Corner_Spacing/M3: 70 ... _001141_ and clknet_leaf_14_cfg_clk at 51.831 449.899 um ...
            fail rules/Corner_Spacing/M4: 1 ...
            fail rules/Lef58EolKeepOut/M2: 3 in ...: _048346_ and net10153 at 97.605 268.992 um, ...
            fail rules/Lef58SpacingEndOfLine/M2: 1 ...
    FAIL  drc          3 of 5 items passed, 1489 s

Setup was +4.2 ps and hold +2.3 ps. The router had reported no violation:
it checks neither corner spacing nor the end-of-line rules against the
held wires, and the 6,503 rerouted neighbours met more held wires at the
edge of the region than the 12 changed nets had. The attempt was reverted
(commit ``8ea81c9``), and its record of the figures was not kept:
``runs/signoff.csv`` holds the clean run's. The picture
(``runs/layout.png``) is this attempt's final database, which differs from
the clean run's only in the rerouted neighbours.

What is open
------------

The M5 end-of-line keep-out of the clean run and its two M5.S.2 markers
are listed in ``signoff/pending`` with both attempts. The next attempt is
to route the whole block again in the fix stage without held wiring, as the
fifth pass's first fix stage route did (612, 581, 581 and 0 violations in
four passes, 1 h 19 min at 12 threads on the earlier machine, but 14 nets
left without guides, since mended in ``flow/eco_route.tcl``). With the list
in place, the clean run's sign-off would end SIGNOFF OPEN; that run has not
been made.
