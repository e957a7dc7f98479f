Ninth pass: the estimator repair, the turnaround of every format, and a new layout
==================================================================================

Two faults of release 1.0 were found by tests written for them. This pass
mends the first in the RTL, measures the second, and lays the block out again
from a clean checkout. Every stage ran with 8 threads on a machine of 15 cores
and 47 GB.

DMRS symbol overwritten during estimation
-----------------------------------------

The estimator checked the states of the DMRS symbols that a job needs only
before its first read (``first_read_go`` in STATE_PREPARE, ``check_go`` and
``check_drop`` in STATE_CHECK) and then read them for up to 1,200 cycles
without another check. When the FFT began to overwrite a DMRS symbol with
the next slot in that time, the job estimated from the new samples and sent
a whole packet without the error bit. The DMRS power of the RSRP record comes
from the same reads. The grid loader checks each data symbol before each
pair, so data symbols were safe.

The drops run now ends with a sweep: a one-layer QPSK decode result with four
DMRS symbols follows a complete slot, and symbol 4 of the next slot starts d
cycles after the result is taken, for d from 0 to 7. On the released RTL the
run fails at d = 1::

    BENCH FAIL: llr beat 0x00182081f820820 beyond the 9840 expected

Cases of one delay each showed a drop only at d = 0, which STATE_CHECK
catches, and a 576-beat packet without the error bit for d = 1 to 7.

Commit ``184ebc2`` holds ``check_go`` through STATE_RUN: when it falls, the
estimator returns to idle and raises ``est_drop``, as STATE_CHECK does, so
the job is dropped and counted before any beat leaves. The PSCCH job's
estimate reads go through the same state machine. The PSFCH detector reads
symbol 12 without a state check, and the specification states the input
rule that keeps it safe (section PSFCH detector). With the change, every
delay of the sweep drops the job and ``make bench`` passes all 12 runs.

Turnaround of every format
--------------------------

The turnaround run measured only two-layer 64QAM, whose first subcarrier
fills the first beat. It now measures QPSK to 256QAM with one and two layers,
in a pool with a 12-RB PSCCH below the allocation and in a pool of six 4-RB
subchannels without one, and prints the worst as its figure. Both pools give
the same figures, before and after the estimator change:

.. list-table::
   :header-rows: 1

   * - modulation
     - one layer (cycles)
     - two layers (cycles)
   * - QPSK
     - 108
     - 62
   * - 16QAM
     - 61
     - 60
   * - 64QAM
     - 61
     - 60
   * - 256QAM
     - 59
     - 59

A one-layer QPSK pair gives four LLRs, so the first beat needs the first two
pairs. The first pair runs the solo program and the second joins the
overlapped program 36 cycles later, when it no longer meets the solo pair's
units. Three attempts were made (``runs/turnaround_bounds.txt``, from
``scripts/turnaround_bounds.py``, and ``runs/bench_sizing.txt``, from ``make
bench-sizing``, as of commit ``6b94cbc``; the first two were removed with
the duo program of the tenth pass):

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - exact reservation check of the second pair against the solo program,
       for every later start and the pairs one II after it, in place of the
       bound from the last use of each unit
     - delay 36, unchanged: 108 cycles
   * - search of 294,918 solo placements at each of the deadlines 39 and 40
       for the one that lets the second pair start soonest
     - best delay 34: 106 cycles, not adopted since it changes the ROM and
       still misses by 42 cycles
   * - NUM_CMAC = 3 (II 14, no solo program)
     - 81 cycles, and QPSK with two layers and one-layer 16QAM and 64QAM at
       67 to 68 cycles, against 62 and 61 at NUM_CMAC = 2
   * - (NUM_CMAC = 1, for the Sizing section)
     - 111 cycles, and three more formats at 68 to 69 cycles

The generator's dependences alone set a bound. The estimate loader writes one
register file entry a cycle, so the second pair's eight estimate entries end
8 cycles after the first pair's, and layer 0 of a pair is written 37 cycles
after its first entry. The second pair's second subcarrier is therefore read
in cycle 46 at the earliest, which with the 13 cycles before the program and
the 8 after the demapper read gives 67 cycles, with any number of CMACs. The
limit needs a wider estimate path and enough CMAC cycles for two pairs in
the first 40 cycles of a job, which is a change of the datapath. The two
turnaround goals stand in ``signoff/pending`` with the figure of 108 cycles.

Layout
------

``make flow-gds flow-abstract views THREADS=8 FLOW_THREADS=8`` ran from a
clean checkout at commit ``184ebc2`` with an empty ``build/``, from 21:47:19
to 00:19:34 UTC (2 h 32 min 14 s, 31.5 GB peak). The repair stage took
1 h 30 min, its detailed route 1 h 0 min at a 30.8 GB peak (violations by
iteration 21,691, 2,876, 1,923, 44, 1, 1 and 0). The fix stage took 20 min:
223 cells slowed for hold, 4 drivers made faster for slew, 3 slew buffers and
6 nets routed (14 violations, then 0); its check found no marker of a routed
net and 18 markers of other nets, which it leaves::

    eco route: slow    setup wns    30.9 tns      0.0  hold wns    13.8 tns      0.0
    eco route: typical setup wns   164.5 tns      0.0  hold wns     9.8 tns      0.0
    eco route: fast    setup wns   223.4 tns      0.0  hold wns     3.0 tns      0.0
    eco check: 6 nets checked, 0 markers of routed nets, 18 markers of other nets only, 0 nets to route again

The checkout was then brought to commit ``fd73532``, which changes the bench,
documents, a generator's text and the Makefile but no input of a stage, and
``make signoff THREADS=8 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` found every
stage current and ran the whole sign-off and the own checks, from 00:19:57 to
00:49:01 UTC (29 min 5 s)::

    OPEN  goals        3 of 5 items passed, 0 s
            fail bench_turnaround_cycles: 108 (at most 64) [open: ...]
            fail bench_max_turnaround_cycles: 108 (at most 64) [open: ...]
    SIGNOFF OPEN slrx (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and the own checks passed (scan flush of 16
chains, reset unknowns, register file worst 114.6 ps on port 3, targets,
views).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (eighth pass)
     - ninth pass
   * - synthesized cells
     - 101,790
     - 103,503
   * - placed cells, taps aside
     - 110,284
     - 111,598
   * - utilization, routed
     - 52.55%
     - 52.71%
   * - SLVT share
     - 0.81%
     - 0.61%
   * - setup at SS, TT, FF (ps)
     - +4.2, +138.8, +198.8
     - +30.9, +163.5, +222.4
   * - hold at SS, TT, FF (ps)
     - +13.9, +10.7, +3.0
     - +12.3, +8.1, +3.0
   * - shift setup at SS (ps)
     - +467.9
     - +482.6
   * - port skew at SS (ps)
     - 41.0
     - 44.2
   * - clock mean arrival at SS, TT, FF (ps)
     - 471, 345, 276
     - 466, 342, 273
   * - static IR drop
     - 1.02% (7.13 mV)
     - 0.76% (5.30 mV)
   * - power, workload at TT
     - 60.4 mW
     - 60.5 mW
   * - wire length
     - 807,245 um
     - 817,884 um
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - turnaround, worst format
     - 60 (only two-layer 64QAM measured)
     - 108 (one-layer QPSK)

The synthesized count rose by 1,713 cells for a change of a few gates in the
estimator; where synthesis placed them was not looked into.

Not done: a single ``make signoff`` call from an empty ``build/`` to the
verdict (the flow ran in one call, the sign-off in a second on that build),
and a run with ``--release``, which refuses open items. The fix stage's 18
markers of other nets were not looked into, as in the eighth pass.
