Eleventh pass: the word gate's enable from registers, and side-branch hold buffers
==================================================================================

The tenth pass laid out the RTL with the duo program and the RSSI change
(commit ``af89d9c``), but its fix stage left setup at -20.0 ps at SS on the
estimator's word gate enable and hold at -4.6 ps at FF on three sequencer
registers (run record of the tenth pass). This pass mends both and lays the
block out again with ``make signoff THREADS=8 FLOW_THREADS=8
SIGNOFF_ARGS=--record`` from an empty ``build/`` in a clean checkout; the
fix stage stopped on a marker of the router's check, so the final stage and
sign-off did not run.
Every stage ran with 8 threads on a machine of 15 cores and 47 GB.

Setup at the word gate
----------------------

The enable of ``u_estimator.u_word_gate`` was
``early_write || late_write || even_pending``, and both strobes were
gates of ``e_valid``, ``e_tag`` and ``is_pscch``. ``is_pscch`` steers much of
the estimator's datapath, so the placer put it and the strobe gates apart,
and the path crossed the block three times against a gate clock 267 ps
earlier than the launching register's. Commit ``933ae2f`` registers both
strobes beside ``e_valid`` from the stage before (``z_valid``, ``z_tag``), so
that the enable is an OR of three registers. The strobes are the same in
every cycle: ``is_pscch`` is written only in the cycle of a job start, which
flushes the pipeline, and in the one PREPARE cycle after it, when
``z_valid`` is still low, so whenever ``z_valid`` is high ``is_pscch`` holds
the same value in that cycle and the next.

``signoff run signoff/slrx.toml --only lock,design,bench,coverage,mutants``
on that commit passed: 12 bench runs, turnaround 64 cycles, 3,168 cycles a
symbol, lines 99.29%, branches 98.02%, mutants 30 of 30 and 19 of 20 (the
RSSI ``last_result`` survivor).

Hold at the SINR shift registers
--------------------------------

On the tenth pass's routed block (before the fix stage), hold at FF on
``u_eq_core.u_sequencer.sinr0_shift[3][0]`` was -31.3 ps: the short path
from ``u_eq_core.nv_shift[0]`` (clock at 240.7 ps) through an inverter, two
XOR gates and a NOR reached a register whose clock came at 416.9 ps. The
same register's setup path at SS runs from the reciprocal result through
``nt0_next`` and left the fix stage's endpoint buffers under its 15 ps setup
margin, so they were taken out and the endpoint stayed at -4.6 ps.

The fix stage now gives such an endpoint buffers on a side branch: at the
input pin nearest it on its worst hold path whose own setup slack stays at
the margin with the buffer, read again after each buffer, up to six an
endpoint. A trial of the stage's first session on the tenth pass's routed
block placed five such buffers (``_177561_/A``, ``_176934_/A``,
``_176933_/A2``, ``_176932_/A``, ``_176935_/A``; each cost the pin about 27 ps
of its 250 to 450 ps of setup slack at SS) and ended with hold at FF of
+3.0 ps, from -18.1 ps after the threshold swaps. In that trial the session
read -1,088.5 ps of setup at SS after the branch buffers, while a new session
on its result read -19.9 ps; a second trial with a slack query after each
removal of a refused buffer read -19.9 ps throughout. Commit ``7d9b63b``
updates the timer in the stage's removal of a buffer.

Layout
------

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran from an
empty ``build/`` in a clean checkout at commit ``933ae2f`` from 07:29 UTC;
the checkout was brought to commit ``7d9b63b`` at 08:26 UTC, during the
repair stage's detailed route and before the fix stage took its input stamp,
so every stage after the repair stage ran on the files of ``7d9b63b``.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 97,894 cells (97,949 in the tenth pass)
   * - placement
     - setup +15.6 ps after detailed placement
   * - clock tree
     - 2,099 hold buffers, then setup +1.3 ps and hold +0.3 ps (the tenth
       pass -42.5 ps of setup)
   * - global route
     - no overflow (0 on every layer), 990,458 um of wire
   * - repair stage, before its repairs
     - setup -16.9 ps at SS (-96.2 ps total), hold -2.7 ps at FF
   * - repair stage, after its repairs
     - setup +17.0 ps at SS, hold +15.3 ps at SS and +12.0 ps at FF, 231
       hold buffers, on the global router's estimates
   * - repair stage, detailed route
     - 55 min 30 s, peak 30.1 GB, 0 violations at the end; routed database
       at 09:16 UTC (1 h 47 min from the start)
   * - repair stage, on the route's extraction
     - setup -13.9 ps at SS (-103.3 ps total), hold -19.0 ps at SS and
       -17.0 ps at FF (-798.7 ps total), 16 slew violations
   * - fix stage, flow mode
     - 8 cells made faster (setup +0.7 ps at SS from -13.9), 604 slowed for
       hold, 8 drivers made faster for slew, 8 hold buffers, no branch
       buffer needed, 8 slew buffers
   * - fix stage, shift mode
     - 2 hold buffers at scan inputs
   * - fix stage, route of the 28 + 4 changed nets, on its extraction
     - setup +0.7 / +158.0 / +210.8 ps and hold +12.7 / +8.8 / +3.0 ps at
       SS / TT / FF, 0 slew and capacitance violations

The word gate's clock-gate check is no longer among the worst paths: after
the tree the worst setup slack was +1.3 ps (the tenth pass -42.5 ps), and the
fix stage's setup swaps took 11 endpoints under zero, none of them the word
gate, to +0.7 ps.

The fix stage's route check
---------------------------

The stage then alternates the router's own check around the routed nets with
a route of the nets named by each marker. On this block it left markers of
routed nets in every round::

    round           1   2   3   4   5   6   7
    markers         10  4   3   1   1   1   1
    nets released   12  8   3   2   2   2   2

With three rounds (commit ``7d9b63b``) the stage stopped on FLW-0947 at
10:22 UTC, 2 h 53 min after the start. Commit ``cb398fa`` allowed six rounds,
and a second ``make signoff`` call on the same build reran the fix stage alone
(every earlier stage kept by its content stamp) from 10:25 UTC; it stopped on
FLW-0947 again at 12:01 UTC. From the fourth round on the one marker moved
between the same nets: M3 corner spacing between ``net6074`` and
``_054715_`` at (115.4, 233.6) um, then M2 corner spacing between
``_014813_`` and ``net6074`` at (123.2, 234.8) um, and back, since each route
released only the two nets of its marker and moved ``net6074`` against the
other neighbour. The 183 markers that name no routed net are the router
check's findings on wiring that the stage did not touch, as in earlier
passes; sign-off's routing and DRC checks passed on such wiring in the
ninth pass, and why the router's check reports them was not looked into.

The check now releases, while markers of routed nets remain, the nets of the
earlier rounds' release lists together with those of its own markers. A trial
of that check on the same build, continuing from the sixth route's database
outside ``make`` (two more rounds, 12:02 to 12:31 UTC), did not converge
either::

    round           7   8   9
    markers         1   1   1
    nets released   19  20  21

Round 7's route of 19 nets moved the marker to M3 corner spacing between
``net6074`` and ``_054687_`` at (123.1, 234.8) um; round 8's route of 20 nets
cleared ``net6074`` and left M2 corner spacing between ``_009546_`` and
``_039714_`` at (29.0, 397.8) um (``_009546_`` shared the first round's
marker with the net of a new slew buffer). The route's extraction stayed at setup +0.7 ps at SS and hold
+3.0 ps at FF. Why the router leaves a corner spacing marker that its own
check then reports, after a route of the same nets, was not looked into.

Not run on this RTL: the final stage, the hand-off views, the whole sign-off
and the own checks. The next pass needs the fix stage's route to end without
markers of its routed nets, for example by routing each released net with
its neighbours' wires released too, or by a repair of the marker's shapes,
and then the final stage and sign-off on this build (about 45 minutes), or
one ``make signoff`` call from empty (about 3 h 30 min).
