Third pass: repair on the routed database
=========================================

This pass starts from the routed database of the second full pass (run
record of the second full pass: frozen RTL ``5be8a30``, flow of ``7ae29f7``)
and runs the ECO stage, ``make flow-eco`` (``flow/eco_extract.tcl`` and
``flow/eco.tcl`` of commit ``16dcd69``), with 8 threads. The stage's check of
pin access before routing came after this run. The stages before the
routed database did not run again, because their inputs did not change. The
stage's repairs ran to their end; its detailed route did not end and was
stopped (see Routing the changed nets), so the final stage, the
views and sign-off did not run on this pass, and the sign-off figures of the
block are still the second pass's.

What the second pass left
-------------------------

The second pass's sign-off failed on five classes, each read from the paths
and the layout before this pass:

- Clock pin slew at TT, 170 ps on 345 pins. The leaf nets of the ingest skid
  entries' gated trees run up to 150 um along the sample pins: the tree's
  leaf buffers and the long-wire buffers (``wire10664`` to ``wire10679``)
  stand 50 to 110 um from the centre of their pins, whose spread is 70 um or
  more. The driver's own edge is sharp (17 to 95 ps at its input); the far
  pins see the wire's RC. The balancing chains of the second pass are not the
  cause.
- Hold at FF, -22.4 ps on 151 endpoints (estimator ``g_lower`` values, the
  estimate store's write data, the skid registers, the sequencer's context).
  The ECO's own timing, with the routed wires extracted and both corners in
  one session, read -22.4 ps at the fast corner too, so the flow's hold
  repair at global routing missed them through its parasitics, not through
  the corners.
- Slew and load on the reset bypass select (``_100551_``), constant under the
  flow mode's ``scan_mode = 0``.
- Setup at SS, -68.7 ps on 62 endpoints, all fed by the ``dec_valid`` input
  (``u_control`` job registers, the queue's clock gate enables, drops and
  waiting flags, ``dec_ready_reg``) and one LLR port level bit. The
  ``dec_valid`` pin is on the east edge at y = 357 um and ``u_control``
  stands at x = 60, y = 430 um, about 140 um away, and the path has 16 levels
  of logic (417 ps) against a 500 ps input budget. In the RTL the path runs
  from ``decode_fire`` (``dec_valid & dec_ready``) through ``core_idle``,
  which leaves out a result taken in the same cycle, to the configuration
  side's ``core_config_take``, and back through ``can_start`` and ``start``
  to the job register's clock gate, the queue's write gates and
  ``waiting_next``, which ``dec_ready_reg`` also reads. The sign-off path to
  ``u_control.job[32]`` shows it: ``dec_valid`` at 1012 ps, six gates to
  1235 ps, then seven buffers of the fan-out to 1356 ps, and the job
  register's D at 1400 ps against 1378 ps required.
- Port-register skew, 51.4 ps on one PSFCH register against 50 ps.

Repairs
-------

The stage's timing, with the routed wires extracted in a session of their
own and both corners in one session, read the second pass's database close
to sign-off: setup -79.6 ps at the slow corner (sign-off -68.7 ps at SS), hold
-22.4 ps at the fast corner (sign-off -22.4 ps at FF) and -6.2 ps at the slow
one (sign-off -3.4 ps), 69 slew misses and 507 clock pins over 50 ps at the
slow corner, worst 171.5 ps.

1. Clock pin slew. 61 clock nets had a pin over 50 ps at the slow corner.
   Their pins were grouped by place into groups at most 30 um wide and tall,
   and each group got a BUFx12 at its centre: 137 buffers, most on the ingest
   skid entries' and write gate's leaves, the rest on leaves of the register
   file, the reciprocal unit and the estimator. After the step no clock pin
   was over 50 ps at the slow corner (placement estimate for the new nets)::

       eco: clock net net10671, 5 pins in 2 groups, each with its own buffer
       eco: 137 clock buffers inserted on 61 nets

2. Slew and load with ``scan_mode`` free: 4 slew and 1 capacitance misses,
   18 buffers on 4 nets::

       [INFO RSZ-0034] Found 4 slew violations.
       [INFO RSZ-0036] Found 1 capacitance violations.
       [INFO RSZ-0038] Inserted 18 buffers in 4 nets.

3. Setup by sizing and buffering, with a 10 ps margin, found 91 endpoints
   short and gained nothing on the worst: it resized 174 instances, added 31
   buffers and removed 4, and ended at -81.6 ps (-79.6 before)::

       [INFO RSZ-0094] Found 91 endpoints with setup violations.
       [WARNING RSZ-0062] Unable to repair all setup violations.

4. Hold at both corners with an 8 ps margin: 1,459 endpoints short, 443
   buffers, and every endpoint met at the estimate::

       [INFO RSZ-0046] Found 1459 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 443 hold buffers.

The stage counted 1,420 cells added, 4 removed and 102 resized. Every
unchanged cell stayed locked through legalization, and no other cell moved.
1,467 nets lost their wires and 107,044 kept them; 2,891 nets were left to
route. Its estimate after the repairs::

    setup wns slow                -81.6
    hold wns slow                  10.9
    hold wns fast                   8.0
    slew violations                   0
    capacitance violations            0
    clock pins over limit             0


Routing the changed nets
------------------------

The stage routed globally in full and then called the detailed router on
the 2,891 nets without wires. The router repeated pin access (10 min) and
swept every region in its first pass, as in a full route, although it left
the 107,044 nets with wires alone: 47 min 45 s, 42 GB at the peak, 4,538
violations, against 21,260 after the route stage's first pass::

    [INFO DRT-0199]   Number of violations = 4538.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      462    444      0    144      0     22      0     11
    Short                0    409     26    610      9    105     43    393
    eolKeepOut           0    324      0    308      0    123      0     51
    [INFO DRT-0267] cpu time = 05:58:05, elapsed time = 00:47:45, memory = 39717.70 (MB), peak = 42343.58 (MB)

Its second pass stopped 31 minutes in, at 2,694 violations, on a pin of an
unchanged net that had no access point any more::

    [ERROR DRT-1231] Pin u_estimator.needed_symbols\[0\]$_DFF_P_/SE does not have access point
    eco: u_estimator.needed_symbols\[0\]$_DFF_P_/SE has no access point, the wire of scan_enable_3_26 is removed

The stage then removed that net's wire and called the router again, which
repeated pin access (12 min) and its first pass from the violations that it
had left, at about the same pace as the first call: its first pass reached
80% after 41 minutes with 6,174 violations. With two more sweeps of about 50
minutes each ahead of it and the stage's 5 hour time-out near, the run was
stopped, and ``build/flow/eco.odb`` was not written.

The router's passes cost as much as in the route stage because each pass
builds every region's grid, whatever it routes; only the violations to mend
are fewer. An ECO on this block therefore costs about as much routing time
as the route stage until the router's regions can be limited to the changed
nets, and a pin without an access point costs a whole restart. After this run
the stage gained a check before routing: the global router's ``pin_access``
runs on the legalized cells, and a kept net with a pin that has no access
point loses its wires, so that the router runs once. On the small design of
the platform the check found no such pin and the stage ended with no
violation; it has not run on this block.


Sign-off
--------

Sign-off did not run on this pass: the ECO stage's detailed route had not
ended. The block's sign-off figures, the open list and the pictures stay
those of the second pass (``runs/signoff.csv``, ``runs/layout.png``).

Figures of the stage's own timing (both corners in one session, routed wires
extracted, changed nets estimated from placement), from its log:

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - third pass
   * - setup, slow, WNS and TNS (stage's timing)
     - -79.6 ps, -2.41 ns
     - -81.6 ps, -2.78 ns (estimate after repair)
   * - hold, slow and fast, WNS
     - -6.2 and -22.4 ps
     - +10.9 and +8.0 ps (estimate after repair)
   * - slew and capacitance misses
     - 69 and 0
     - 0 and 0 (estimate)
   * - clock pins over 50 ps at the slow corner, worst
     - 507, 171.5 ps
     - 0 (estimate)
   * - cells added, removed, resized
     -
     - 1,420 (137 clock buffers, 443 hold buffers), 4, 102
   * - nets routed again
     -
     - 1,467 with wires removed, 2,891 without wires
   * - detailed route
     - 2 h 55 min, 39 GB (route stage)
     - first pass 47 min 45 s, 42 GB; second pass stopped at 31 min (DRT-1231)

Trials that did not go into the stage
-------------------------------------

- Extraction in the routing session. With ``extract_parasitics`` run in the
  session that later called the detailed router, the router found pins of
  nets whose wires had been kept unconnected (``pin not visited``) and
  stopped with a crash, on a small design of the platform with 22 new cells.
  A detailed route of the unchanged routed database, one after
  ``remove_fillers``, one after a full global route and one after removing the
  wires of nine nets all ended clean, and one after an extraction failed, so
  the extraction now runs in a session of its own.
- Incremental global routing from the routed database's guides
  (``global_route -start_incremental``) stopped the resizer's buffer removal
  with GRT-0703 on the small design. The stage routes globally in full after
  the edits instead.
- Restoring the kept nets' guides after the global route did not help while
  the extraction stayed in the session; without it, the full global route's
  guides served.
- Useful skew: a BUFx2 ahead of the clock pin of each register or clock gate
  still short of setup, where the paths that it launches and the hold of the
  paths that it captures leave room for a 25 ps stage and the margins. After
  setup repair, 91 endpoints were short of the 10 ps margin, and only three
  had room (``u_control.job_start``, two LLR buffer bits): the hold slack into
  the ``u_control`` job registers is 4 to 29 ps at the fast corner. The
  setup repair that followed stopped with a Tcl error (``invalid command
  name "NULL"``), and the step was removed.

Next pass
---------

- Setup from ``dec_valid``, first fix made: after this pass the RTL change
  of the specification's freeze section takes the decode result of the cycle
  out of ``core_idle``, so that ``dec_valid`` reaches only the decode register's
  clock gate, ``decode_pending`` and ``dec_ready_reg``'s select. Its timing
  is measured by the next full pass, which starts again from synthesis. The
  notes below were written before that change. Neither sizing and buffering on the routed wires
  nor a later capture clock closes it. The path crosses about 140 um from the
  east-edge pin to ``u_control`` and then 16 levels of logic, most of them in
  the same-cycle use of ``decode_fire`` by ``core_idle`` and the configuration
  take. Its fix belongs in an earlier stage: an RTL change whose reason is
  this report, so that ``core_idle`` reads no input of the cycle (for example
  dec_ready held low for a cycle while a configuration is offered, or a
  result taken in the cycle of a take checked against the configuration
  before it), which changes the decode port's or the configuration's timing
  and needs the interface specification, the model and the bench to agree; or
  ``u_control`` placed beside the decode pins, or those pins moved to the
  edge nearest ``u_control`` (a change of the pin table), which shortens only
  the wire part of the path.
- The ECO stage's detailed route still sweeps every region in its first
  three passes even when few nets changed; at about 50 minutes a pass, a run of the stage
  on this block needs about three hours, which the next pass must plan for,
  and the router's work should be limited to the changed nets' regions if it
  allows that. Run the stage with its pin access check on this block.
- Placement guidance for the equalizer band and the LLR port, and the M2
  end-of-line violations at the pins that set the route stage's time, as in
  the second pass's record.
- The changed RTL needs a full pass from synthesis: about four hours to a
  routed database with 8 threads, then the ECO stage (about three and a half
  hours on this block) and the final stage, views and sign-off (about an
  hour and a half). To bring a pass within one working day, the ECO stage's
  repairs can move ahead of routing: the grouping of far clock pins after the
  tree, the slew repair with ``scan_mode`` free after the tree and at global
  routing, and a hold margin at global routing that covers what the second pass lost
  between global routing and sign-off (a 5 ps margin there, -22.4 ps at FF at
  sign-off).

Not checked
-----------

The repairs' figures are the stage's own estimates: the new and changed nets
are timed from placement, and no extraction or sign-off run has read them.
Whether the clock buffers move the port registers' skew or the TT corner's
hold is not known; the stage times the slow and fast corners only. The
per-unit picture and the unit table of the second pass still apply, since
no cell moved apart from the new and resized ones.
