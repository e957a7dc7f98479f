Eighth pass: the fourth attempt at the fix stage's route, and release 1.0
=========================================================================

This pass is the fourth attempt at the one item that the clean run of the
sixth pass left open (``runs/full_06.rst``) and that the seventh pass
(``runs/full_07.rst``) left in the open list after three attempts: an
end-of-line keep-out on M5 and its two M5.S.2 markers between
``eco_fix_slew_3_net``, which the fix stage's route session routed, and the
wire of ``_010319_``, which that session held as special wiring. Every
stage ran with 8 threads on the machine of the sixth pass (15 cores,
47 GB).

The attempt
-----------

The router checks the end-of-line rules at the line ends of the nets that it
routes, but not at the line ends of held special wiring; given the whole
block as routed nets after the held route (third attempt), it found the
place but did not reroute it. The fourth attempt (commit ``f818aea``) keeps
the held route, and then checks and mends its result in sessions of their
own (``flow/eco_check.tcl``, ``flow/eco_fix.mk``, described in the flow
notes, section Fix stage):

* the route session appends the names of the nets that it routes to
  ``build/flow/eco_route.nets``;
* a check session reads the routed database, in which every wire is a routed
  net again, and runs the detailed router's own design rule check
  (``drt::check_drc``) over each listed net's wires widened by 1 um; each
  marker that names a listed net gives the nets that it names (supply nets
  aside) to the next route;
* that route session removes those nets' wires and guides and routes them,
  every other wire held as before, so that both sides of the marker are
  routed nets and the router checks the rule at both line ends;
* check and route alternate up to three times; markers of listed nets after
  the last route stop the stage (FLW-0947).

Trial on the seventh pass's block
---------------------------------

The flow files of the attempt were put into the clone of the seventh pass,
whose stages before the fix stage came from the clean run at ``bea2f06``
(the same inputs as now), and ``make flow-eco-fix THREADS=8
FLOW_THREADS=8`` ran the fix stage in full from 01:03 to 01:31 UTC
(27 min 44 s, 11.7 GB peak; a clean ``make signoff`` ran beside it for
part of the time). Its sessions made the same changes as in the sixth and
seventh passes (342 cells slowed for hold, 6 drivers made faster for slew,
2 hold and 4 slew buffers, 12 nets to route), and the held route of the 12
nets ended without violations as before. Then::

    eco check: Lef58EolKeepOut, net:_010319_ net:eco_fix_slew_3_net, (56.7840, 123.6350) - (56.7840, 123.6670) on Layer M5
    eco check: Lef58EolKeepOut, net:_010319_ net:eco_fix_slew_3_net, (56.7840, 123.6350) - (56.8080, 123.6670) on Layer M5
    eco check: Lef58EolKeepOut, net:_010319_ net:eco_fix_slew_3_net, (56.8080, 123.6350) - (56.8080, 123.6670) on Layer M5
    eco check: Lef58SpacingEndOfLine, net:_010319_ net:eco_fix_slew_3_net, (56.7840, 123.6350) - (56.8080, 123.6670) on Layer M5
    eco check: 12 nets checked, 4 markers of routed nets, 93 markers of other nets only, 2 nets to route again
    eco route: 2 nets released by the check to route again
    eco route: 110061 nets held with 1850343 shapes
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco route: slow    setup wns     4.2 tns      0.0  hold wns    11.8 tns      0.0
    eco route: typical setup wns   138.1 tns      0.0  hold wns    10.3 tns      0.0
    eco route: fast    setup wns   198.2 tns      0.0  hold wns     3.0 tns      0.0
    eco route: 0 slew violations, 0 capacitance violations, 0 routing violations
    eco check: 13 nets checked, 0 markers of routed nets, 93 markers of other nets only, 0 nets to route again

The first check found exactly sign-off's item, the same two nets and place
as sign-off's routing check in the sixth pass; the route of the two nets
took two passes, and the second check found no marker of a routed net. The
slack figures on the new extraction equal the held route's. Both checks
also printed 93 markers inside the boxes that name no routed net (63
Lef58EolKeepOut, 17 metal spacing, 6 corner spacing, 6
Lef58SpacingEndOfLine and 1 minimum width; 64 on M2, 15 on M3 and 14 on M4;
between 47.9 and 127.1 um east and 183.5 and 427.0 um north), on wiring that the repair stage's route
left; sign-off's routing and DRC checks have passed that wiring in the
sixth and seventh passes and below, and the stage leaves them. Why the
router's check reports them and sign-off does not was not looked into.

The check's failure on a bad input: run alone on the held route's database
(``eco_route_0.odb``) with ``SLRX_ECO_CHECK_LAST=1``, 8 threads, it took
63 s and 5.6 GB and stopped::

    eco check: 13 nets checked, 4 markers of routed nets, 93 markers of other nets only, 2 nets to route again
    [ERROR FLW-0947] 4 routing markers of routed nets remain after the last route, listed above

The whole sign-off of the trial
-------------------------------

With ``signoff/pending`` removed, ``make signoff THREADS=8 FLOW_THREADS=8``
ran in the same clone from 01:32 to 02:11 UTC (38 min 28 s, 10.5 GB peak):
the final stage, GDS, abstract and views, the whole sign-off run and the
project's own checks, on the fix stage's result above. Its sign-off ended::

    PASS  routing      6 of 6 items passed, 737 s
    PASS  drc          3 of 3 items passed, 1242 s
    SIGNOFF PASS slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of the seventh pass (setup +4.2 ps at SS, hold +3.0 ps at
FF, IR drop 1.02%, 60.4 mW), and the project's own checks passed (scan
flush, reset unknowns, register file ports, targets 52.55% and SLVT 0.81%
of 110,284 cells, views). It is not one ``make signoff`` from a clean
checkout, so the open list was removed at commit ``f818aea`` and the
clean run below was started at once.

The clean run
-------------

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS="--release --record"``
at commit ``f818aea``, in a fresh clone whose ``build/`` was empty, ran
from 01:34:49 to 04:09:40 UTC (2 h 34 min 50 s, 30.9 GB peak) and rebuilt
every result:

.. list-table::
   :header-rows: 1

   * - stages
     - from
     - to
     - what it did
   * - synthesis to global route
     - 01:34:49
     - 02:01:44
     - as in the sixth and seventh passes
   * - repair stage
     - 02:01:44
     - 03:21:46
     - detailed route 21,543 / 2,522 / 1,796 / 41 / 3 / 3 / 0 violations in
       53 min 20 s, 30.2 GB peak, the iterations of the seventh pass
   * - fix stage
     - 03:21:46
     - 03:51:10
     - the same changes and 12 nets; held route clean at 03:39:18; the check
       found the 4 M5 markers, the route of ``_010319_`` and
       ``eco_fix_slew_3_net`` took two passes (4, then 0 violations), and the
       second check found no marker of a routed net (93 of other nets, as in
       the trial); setup +4.2 ps at SS, hold +11.8, +10.3 and +3.0 ps at SS,
       TT and FF on its extraction
   * - final stage, GDS, abstract, views
     - 03:51:10
     - 04:06:21
     - 
   * - sign-off
     - 04:06
     - 04:06
     - stopped at once: ``SIGNOFF ERROR: CI and releases compare figures
       with the record; write it in a run of your own``
   * - own checks
     - 04:06
     - 04:09:40
     - scan flush of 16 chains, reset unknowns, register file ports (worst
       +83.0 ps on port 1, report equal to the committed one), targets
       (52.55%, SLVT 0.81% of 110,284 cells, 4.000:1), views: all pass

``signoff run`` takes ``--release`` and ``--record`` only in runs of their
own. So the same command with ``SIGNOFF_ARGS=--record`` was run again in
the same clone, from 04:24:05 to 04:52:03 UTC (27 min 59 s, 10.3 GB peak):
its content stamps left every stage as built
above, and it ran the whole sign-off with ``--record`` and the own checks
again. Beside it, ``signoff run signoff/slrx.toml -j 7 --release --out
build/signoff/release`` judged the same build (04:24 to 04:54:15 UTC).
The Makefile now refuses the pair of arguments before the flow starts
(``make -n signoff SIGNOFF_ARGS="--release --record"`` stops with its
error). The whole build is therefore one ``make signoff`` from an empty
``build/``; its sign-off verdicts come from the runs on that build.

The record run's sign-off ended::

    PASS  routing      6 of 6 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 1588 s
    PASS  mutants      2 of 2 items passed, 1588 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS slrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its own checks: ``scan_flush: pass``, ``reset_unknowns: pass``,
``regfile_ports: pass``, ``targets: pass``, ``views: pass``. It rewrote
``runs/signoff.csv`` with one change, the wire length (807,246 to 807,245
um, from the second route of the two nets). The figures: setup +4.2, +138.8
and +198.8 ps at SS, TT and FF in func; hold +13.9, +10.7 and +3.0 ps;
shift setup +467.9 ps at SS and hold +14.8 ps at SS and +3.0 ps at FF;
mean clock arrival of ``clk`` 471, 345 and 276 ps; port skew 41.0 ps;
clock pin slew 36.3 ps at TT; IR drop 1.02% (7.13 mV, VDD); power 60.4 mW
over the workload run of 321.3 us; 0 router violations and 0 DRC markers of
the project's layout; 110,284 placed cells at 52.55%; line and branch
coverage 99.24% and 97.80%; mutants 29 of 30 and 19 of 20 (the estimate
loader's address mutant was set aside by the check in this draw, where the
earlier draws kept it as a survivor).

The release run beside it ended::

    PASS  drc          3 of 3 items passed, 1746 s
    PASS  mutants      2 of 2 items passed, 1764 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``"release": true`` in its report. Its record check compared the
figures with ``runs/signoff.csv``, which the record run rewrote about two
minutes before the release run ended; which of the two files it read is not
known, and they differ only in the wire length by 1 um. So the release run
was repeated alone once the record was written: ``signoff run
signoff/slrx.toml -j 8 --release --out build/signoff/release2``, from 05:14
to 05:38 UTC, against the new ``runs/signoff.csv`` (the one committed),
ended::

    PASS  drc          3 of 3 items passed, 1341 s
    PASS  mutants      2 of 2 items passed, 1427 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS slrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the release 1.0 verdict; tag ``v1.0`` is on the commit that records
it.

The picture ``runs/layout.png`` is this build's final database
(``make flow-layout-image``), and ``runs/regfile_ports.rpt`` equals this
build's per-port report (worst +83.0 ps on port 1). The views in
``build/views`` of this build passed ``make views-check``.

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - sixth pass, clean run (``5d72077``)
     - this pass, clean run (``f818aea``)
   * - setup WNS / TNS, func, SS, TT, FF
     - +4.2 ps / 0 at SS (worst); TT and FF passed, not in its record
     - +4.2 / 0, +138.8 / 0, +198.8 / 0 ps
   * - hold WNS / TNS, func, SS, TT, FF
     - +3.0 ps / 0 at FF (worst); SS and TT passed, not in its record
     - +13.9 / 0, +10.7 / 0, +3.0 / 0 ps
   * - setup / hold WNS, shift, SS
     - passed, not in its record
     - +467.9 / +14.8 ps
   * - slew, capacitance
     - pass
     - pass
   * - routing (sign-off)
     - 1 end-of-line keep-out on M5 (3 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine)
     - pass, 0
   * - DRC (sign-off)
     - 2 M5.S.2
     - pass, 0
   * - global route overflow
     - 0
     - 0 on every layer (M2 34.7%, M3 42.2% used)
   * - cells, utilization
     - 110,284, 52.55%
     - 110,284, 52.55%
   * - clock insertion (mean arrival of ``clk``, SS), port skew, clock pin slew (TT)
     - passed, not in its record
     - 471 ps, 41.0 ps, 36.3 ps
   * - run time of ``make signoff`` from a clean checkout, 8 threads
     - 2 h 27 min 30 s
     - 2 h 34 min 50 s (the fix stage's check and second route about 12
       minutes of it), plus the record run
