Tenth pass: the duo program, the RSSI subchannel at the grid write, and a new layout
=====================================================================================

Two faults of the ninth pass's RTL were found by tests written for them. This
pass mends both in one RTL change and lays the block out again with one
``make signoff`` call from a clean checkout. Every stage ran with 8 threads
on a machine of 15 cores and 47 GB.

One-layer QPSK turnaround
-------------------------

A one-layer QPSK pair gives four LLRs, so the first beat of such a job needs
the first two pairs. The first pair ran the solo program, and the second
joined the overlapped program 36 cycles later, when it no longer met the solo
pair's units, so the first beat came 108 cycles after the decode result
against the limit of 64. Three attempts inside the old schedule missed it
(ninth pass), and with one estimate entry written a cycle the dependences put
the first beat no sooner than 67 cycles.

Commit ``af89d9c`` adds the duo program, which a one-layer job's first pair
runs instead of the solo program:

- It holds the operations that the layer 0 groups need, 30 CMAC operations
  and 2 reciprocals a pair, since a one-layer pair's layer 1 values are never
  read.
- Each pair's eight estimate entries are written two a cycle, the second
  through the grid loader's write port, which no sample takes in those
  cycles.
- The second pair joins at row 5 in a pair context of its own, when its
  estimate and samples are fetched by then. The slot fields of the
  sequencer, the CMACs and the reciprocal unit widen to 3 bits for the fifth
  context.
- The estimate loader takes the next fetch in the cycle of a release, and
  the grid loader checks a fetch that follows a pair start in its idle
  cycle. Both save the cycle that would have put the second pair at row 6.
  A first fetch keeps its check cycle, because one cycle sooner its reads
  met the estimator's and delayed the first estimate by a cycle (one-layer
  QPSK then took 65 cycles).

The estimator writes the odd second pair 4 cycles after the first, because it
interpolates an odd pair from its even neighbours, so row 5 is the earliest
join. The generator's depth-first search found no duo placement within its
node limit, and placing the second pair first left the first no room, so the
duo is placed by list scheduling with random priorities over up to 5,000
trials. Joining at row 6 the best placement read the last group at row 44 (65
cycles), and at row 5 it reads the four groups at rows 39, 40, 42 and 43.

.. list-table::
   :header-rows: 1

   * - modulation
     - one layer before (cycles)
     - one layer after (cycles)
     - two layers before (cycles)
     - two layers after (cycles)
   * - QPSK
     - 108
     - 64
     - 62
     - 62
   * - 16QAM
     - 61
     - 61
     - 60
     - 60
   * - 64QAM
     - 61
     - 61
     - 60
     - 60
   * - 256QAM
     - 59
     - 60
     - 59
     - 59

One-layer 256QAM takes a cycle more than in the solo program, because its
first group is read at row 39 of the duo program. A full-band two-layer
symbol still takes 3,168 cycles. The turnaround run now fails on a figure
above 64; on the ninth pass's RTL it failed with::

    BENCH FAIL: turnaround 2 x 12 RB, PSCCH 12 RB, QPSK, 1 layer: 108 cycles, limit 64
    BENCH FAIL: turnaround 6 x 4 RB, no PSCCH, QPSK, 1 layer: 108 cycles, limit 64

At NUM_CMAC 1 and 3 the generator finds no solo or duo program, and
``make bench-sizing`` gives 111 and 81 cycles for one-layer QPSK. At 1 a duo
program would issue 60 CMAC operations on one CMAC, which puts the last
group no sooner than 85 cycles after the decode result.

RSSI after a configuration take inside a symbol
-----------------------------------------------

The ingest found each beat's subchannel by counting RBs from beat to beat and
moved to the next subchannel when the RB count reached SUBCH_SIZE. A take of
a new POOL inside a symbol 1 to 12 left the count made under the old size
running under the new one, and after a core reset the core held SUBCH_SIZE 0
until its take, so the count moved on at every RB. Commit ``39f0662`` stores
each beat's RB index in the skid buffer and finds the subchannel as RB /
SUBCH_SIZE in the write stage, under the configuration held at the grid
write. Beats written with no configuration add nothing.

The symbols run ends with five slots whose POOL write is taken inside a
symbol and a core reset whose take falls 23 beats into symbol 1, checked
exactly against the records for the observed take. On the ninth pass's RTL::

    BENCH FAIL: rssi record 0 is 0x2040eada, expected 0x2040ebf2 with the take after 86 beats of symbol 5
    BENCH FAIL: rssi record 0 is 0x2200dde5, expected 0x2200dee2 with the take after 23 beats of symbol 1

(the second from a copy of the case with the core reset alone). With the
change the run passes.

Release 1.0 and the ninth pass
------------------------------

Release 1.0 (commit ``39ded29``, tag ``v1.0``) was signed off, but its bench
measured the turnaround of two-layer 64QAM only, and its estimator used a
DMRS symbol that the FFT had started to overwrite. The ninth pass mended the
estimator (commit ``184ebc2``); on the released RTL the drops run's
overwrite sweep failed at d = 1::

    BENCH FAIL: llr beat 0x00182081f820820 beyond the 9840 expected

Cases of one delay each showed the job dropped and counted at d = 0 alone,
and for d = 1 to 7 a whole packet of 576 beats without the error bit.

Layout
------

``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran from an
empty ``build/`` in a clean checkout at commit ``af89d9c``, from 02:40 UTC,
and wrote the repair stage's routed database at 04:41 UTC (2 h 2 min).
The RTL change moved synthesis to 97,949 cells (103,512 in the ninth pass);
the flip-flops rose by 241 for the fifth pair context and the second estimate
port, and the rest is a different mix of gates from ABC.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - setup +4.0 ps after detailed placement
   * - clock tree
     - 1,877 hold buffers, then setup -42.5 ps (the ninth pass +4.3 ps)
   * - global route
     - no overflow, setup +0.2 ps after repair
   * - repair stage, detailed route
     - 1 h 6 min 27 s, peak 30.6 GB, 22,963 violations in the first
       iteration, 0 at the end
   * - fix stage, before its repairs
     - setup -20.0 ps at SS (2 endpoints); hold -16.2 ps at TT and -45.4 ps
       at FF (-3,913.8 ps total)
   * - fix stage, after its repairs (session figures)
     - 1 cell made faster, 1,202 slowed for hold, 70 hold buffers and 6 slew
       buffers; setup -19.9 ps at SS, hold -5.4 ps at FF

The setup miss is one clock-gate check, from ``u_estimator.is_pscch`` to the
enable of the estimator's word gate (``u_word_gate``)::

    u_estimator.is_pscch$_DFF_P_/CLK   479.6 ps  (y = 397.7 um)
    place9566 -> _131093_/A            wire 71.6 ps, slew 216 ps (310 to 141 um)
    place7877 -> _131095_/B            wire 66.2 ps, slew 207 ps (282 to 400 um)
    u_word_gate.u_icg/ENA              1173.5 ps  (y = 253.3 um)
    u_word_gate.u_icg/CLK              212.4 ps, setup 41.1 ps, slack -20.0 ps

Every cell on the path is already SLVT, so the fix stage's threshold swaps
had nothing left. The enable logic is placed three block-heights apart: the
register at y = 398 um, the first gates at y = 141 um beside their other
inputs, the next at y = 400 um and the clock gate at y = 253 um, whose clock
comes 267 ps before the register's. A second call at commit ``db181c6`` added
setup buffers to the fix stage: a net of the worst path whose driver lies over
100 um from the path's pin got a BUFx6f SLVT halfway. The three buffers went
where planned, but their own delay outweighed the wire delay they saved
(``place9566`` to ``_131093_/A`` took 92.4 ps instead of 71.6), and on the
route's extraction the endpoint stood at -25.9 ps. Commit ``4c14396`` takes
them out again.

The fix stage's route of its 148 changed nets then ended with 3 M2 shorts
between hold-buffer nets and held nets (one a clock leaf net) near (31 to 39,
360) um, and stopped on FLW-0942 before its check could release the held
nets. Commit ``1a6c059`` lets that route end with markers, which the check
after it releases for another route. A third call at that commit reached the
route's extraction (setup -25.9 ps at SS, hold -4.6 ps at FF on
``u_eq_core.u_sequencer.sinr0_shift[3]``) and was stopped at about 06:45 UTC, before
the check rounds, the final stage and sign-off.

Not run on this RTL: the final stage, the hand-off views, the whole
sign-off and the own checks on a layout. What ran:
``signoff run signoff/slrx.toml --only lock,design,bench,coverage,mutants`` at
``af89d9c`` passed (12 bench runs, 99.29% of lines, 98.01% of branches, 30 of
30 and 19 of 20 mutants, turnaround 64 cycles, 3,168 cycles a symbol), and
``.ci/run`` with an empty HOME on a fresh clone of ``1a6c059`` passed in
13 min 51 s. Both slack misses stand in ``signoff/pending``. The next pass
needs the word gate's enable logic placed together (a placement region or
weight for it, or a register in the enable path) and a hold margin at the
solo context's SINR shift registers.
