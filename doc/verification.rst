Lowland-SLRX verification
=========================

The top-level testbench drives the block from generated cases and checks
every output against the reference model in ``model/slrx_model.py``. The
model follows the Lowland-SLRX specification bit for bit. A case holds the
sample beats, the steps that the testbench executes in order and every
expected LLR beat, record and final counter value. The testbench compares LLR
beats exactly and records exactly within each kind, and it reads the counters
with register reads at the points that the case chooses.

Every run starts with a guard symbol (symbol 13 of slot 63), because the
ingest discards the first symbol after a core reset. The run then clears the
four counters, writes the configuration bank and checks that STATUS reads
zero before any traffic.

Runs
----

Specification sections are those of the Lowland-SLRX specification (S) and
the Lowland-SLRX interface specification (I). Findings are numbered as in the
Lowland-SLRX design review.

.. list-table::
   :header-rows: 1
   :widths: 12 48 28 12

   * - run
     - what it exercises
     - specification rules
     - findings
   * - workload
     - Three slots of one full-band (24 RBs, two 12-RB subchannels) two-layer
       256QAM PSSCH with 2, 3 and 4 DMRS symbols, a 10-RB 3-symbol PSCCH,
       RSSI and RSRP records and, in slot 6, a PSFCH slot with five enabled
       RBs of which three carry a sequence. The decode result follows the
       last symbol of the slot, so data symbols run back to back, and the
       last beat of every data symbol is marked. It gives
       ``FIGURE symbol_cycles`` and the activity for power analysis.
     - S Equalizer program, Schedule and throughput, Demapper, PSFCH
       detector, Sensing
     - R4, R10, D2
   * - turnaround
     - QPSK, 16QAM, 64QAM and 256QAM with one and with two layers, in two
       pools, 60 measurements in all. The first pool has two 12-RB
       subchannels with a 12-RB 3-symbol PSCCH. Each format has a slot of
       its own with a full-band job and 2 DMRS symbols, the two-layer 64QAM
       job first. One more slot holds one-layer QPSK jobs in subchannel 0
       with 3 DMRS symbols and in subchannel 1 with 4. It arrives with RSSI
       and RSRP enabled, and each job is measured with both enabled and then
       with both disabled. The second pool has six 4-RB subchannels without
       PSCCH. Each format has a slot with jobs in subchannels 0, 1 and 2
       with 2, 3 and 4 DMRS symbols, and each job is measured with RSRP
       disabled and then enabled. Each marked decode result is sent 500
       cycles after the whole slot is in the grid, the slot's PSCCH job has
       finished and the packet of the previous result has ended. Each result
       prints its turnaround with the pool, allocation, format, DMRS count
       and sensing setting, and ``FIGURE turnaround_cycles`` gives the
       worst.
     - S Turnaround, Estimator (start pair and order), LLR order and
       packing, Sensing
     - R3, R11
   * - pscch
     - A 20-RB PSCCH in a 20-RB subchannel (120 pairs a symbol), then, after
       a pool change, two 12-RB 3-symbol candidates (144 pairs a symbol) and
       two PSSCH jobs, one of them 6 dB weaker.
     - S PSCCH estimate, Memories, LLR order and packing
     - R1
   * - weak
     - Two two-layer 16QAM transmitters 26 dB apart in one slot. Then a rank-1
       channel with NOISE_VAR zero and no noise, whose 1,320 data pairs all
       have a zero determinant and zero LLRs.
     - S Equalizer program (pair exponent, zero determinant)
     - R2
   * - formats
     - QPSK, 16QAM and 64QAM with one and two layers and 2, 3 and 4 DMRS
       symbols, a PSFCH slot with one weak and two strong sequences, a pool
       of 24 one-RB subchannels with a job at subchannel 23 and one over 23
       subchannels, full-scale samples that clip at the port and samples of
       about 32 LSB.
     - S Slot format, Estimator, Equalizer program, Demapper, Sensing
     - R2, R10, D3
   * - core_reset
     - A core reset 100 beats into symbol 6 after eight register writes. The
       rest of the symbol is discarded and counted. A second reset between
       symbols is followed in the first cycle after it by a decode result,
       whose job is dropped because every grid position is invalid, and by
       register reads. The next symbol is discarded, and a later slot is
       bit-exact with the programmed noise variance. Then a reset is asserted
       in the middle of a PSSCH packet with the LLR and record ports stalled
       and a job in the queue, and a last reset puts the smp_tlast beat of
       symbol 0 in the first cycle after release (section Resets).
     - S Ingest and grid, Clocks, resets and modes, Configuration and
       crossings, I Resets at the ports
     - R5, R8, D5
   * - core_reset +scan_mode=1
     - The core_reset case with scan_mode high and scan_en low for the whole
       run. Both reset synchronizers are bypassed, so the testbench expects
       each domain in reset from the first edge after its reset input falls
       and the first transfer at the first edge after release. This covers
       the initial configuration reset with its held ID read as well as the
       core resets of the case.
     - S Clocks, resets and modes
     -
   * - cfg_reset
     - A configuration reset 3,000 cycles into a job, with register reads
       from the first cycle after it. The running job and the next slot use
       the core's copy, and register reads return reset values. After the bank
       is written again, a third job uses the new setting. Two writes to
       NOISE_VAR and one to LLR_SCALE are made while that job runs, and the
       job keeps its setting while the fourth job uses the last values.
       Finally a configuration reset of 6,000 cfg_clk cycles is held through
       a job of 576 zero-determinant pairs (rank-1 channel, NOISE_VAR zero),
       and ZERO_DET_PAIRS reads 255 after it, because the increment held in
       the core saturates.
     - S Configuration and crossings, I Outcomes where requests meet
     - R5, D1
   * - drops
     - Two decode results rejected in consecutive cycles (DMRS field 3 and an
       allocation past the pool), DROPPED_JOBS read as 2. Then 300 results
       with DMRS field 3 are sent while a configuration reset is held, and
       DROPPED_JOBS reads 255 after it. A job waits for symbol 11 of its slot
       while the LLR port is stalled, and the next slot overwrites it. The
       job's packet is completed with zero LLRs and the error bit, and a job
       of the next slot is bit-exact. Finally the bank is written again, and
       three register writes (POOL to one subchannel, POOL back to two,
       LLR_SCALE) are each taken by the core in the cycle in which a decode
       result is taken, which is rejected, accepted and run under the new
       scale (section Changes after the RTL freeze). The run ends with an
       overwrite sweep in a pool of one 24-RB subchannel without PSCCH. A
       decode result for a one-layer QPSK job with 4 DMRS symbols follows a
       complete slot, and symbol 4 of the next slot starts d cycles after
       the result is taken, for d from 0 to 7. Every job is dropped while it
       estimates, sends nothing and is counted.
     - S Jobs and control, Configuration and crossings, I Decode results,
       I Outcomes where requests meet
     - R6, D4
   * - backpressure
     - LLR stalls of 1 to 2,500 cycles during a job. Then the record port is
       stalled while twelve slots of 24 one-RB subchannels write 288 RSSI
       records, so 32 are dropped and counted. Eleven more slots drop 264
       records while a configuration reset is held, and DROPPED_RECORDS
       reads 255 after it.
     - I LLRs, I Sensing records, S Sensing, Configuration and crossings
     - R6
   * - symbols
     - A short DMRS symbol (200 beats), a long DMRS symbol (300 beats) and a
       DMRS symbol sent with number 14, each counted in SYMBOL_ERRORS. Each
       job that needs one is dropped. The first two are dropped at once, and
       DROPPED_JOBS is read before the next slot is sent. The third waits
       until slot 0 writes position 7, which also checks the slot wrap from
       63 to 0. Then 300 one-beat symbols numbered 15 are sent while a
       configuration reset is held, and SYMBOL_ERRORS reads 255 after it.
       Five slots of full-scale random samples follow at one beat a cycle
       with RSSI enabled and full-band pools. In each, POOL is written while
       a symbol 1 to 12 arrives, first from 24 one-RB subchannels to one
       24-RB subchannel at beat 79 of symbol 5, then between random
       subchannel sizes. Last, with one 10-RB subchannel and cfg_clk at
       129 MHz, a core reset ends at the smp_tlast beat of symbol 0, so the
       core takes the bank again inside symbol 1. The RSSI records of each
       following symbol 12 are checked against the observed take.
     - S Ingest and grid, Jobs and control, Configuration and crossings,
       Sensing, Clocks, resets and modes
     - R8

The marked figures are compared with the specification's limits by the
sign-off configuration. The turnaround run also fails when a marked result
gets no LLR beat (``marked decode result N got no llr beat``) and when any
measured turnaround exceeds the limit of 64 cycles (``turnaround POOL,
ALLOCATION, FORMAT, LAYERS, DMRS, SENSING: N cycles, limit 64``). A
turnaround over the limit does not stop the run, so every format is still
measured and the figure is printed before the run fails. In the drops run the testbench
checks that the first beat of each placed symbol is taken exactly d cycles
after the decode result (``first beat of the placed symbol taken ... cycles
after the decode result, ... expected``). Both checks were seen to fail, the
first on a case with a marked result rejected for its DMRS field and the
second with a testbench that placed the beat one cycle late, and the limit
check on the RTL before the duo program, whose one-layer QPSK took 108
cycles. Every run checks
the outputs from the first cycle after reset (R7). Findings R9 and R12 are
covered by the floorplan checks, not by these runs.

RSSI after a configuration take
-------------------------------

The core takes a new configuration whenever no job runs or waits, so a take
can fall anywhere in a symbol, and each beat adds to the RSSI sum of its
subchannel under the configuration held when it is written to the grid.
After a core reset the core holds no configuration until it takes the bank
again, and the beats written before that take add nothing. The outcome
therefore depends on the cycle of the take, which the testbench observes.

``make bench`` binds the take probe (``tb/slrx_tb_take_probe.sv``) into the
top level. It follows the grid writes (word address 144 s + k/2 and parity
k mod 2 for beat k of symbol s) and, at each watched take, counts the beats
of the watched symbol written up to and including the cycle of the take.
Those beats are written under the old configuration, or under none after a
core reset. A watched step arms the probe when its register write or core
reset starts, and the probe prints ``configuration take N after K beats of
symbol S``.

For each watched take, ``takes.hex`` holds the RSSI records of the next
symbol 12 for every K from 0 to 288. The generator computes them with the
reference model, which takes the bank after K written beats of that symbol.
The record sink compares each of those records exactly with the row of the
observed K. The run fails when a watched take is not seen, falls after its
symbol or comes earlier than the case needs (the core reset case needs at
least 13 beats, after the first RB):

* ``rssi record N is ..., expected ... with the take after K beats of symbol S``
* ``rssi record N is ..., and configuration take E was not seen inside symbol S``
* ``watched configuration take E not seen``, ``... fell after symbol S`` and
  ``... after K beats of symbol S, the case needs 13``

The sign-off bench is built without the probe. There the records of a
watched take must all equal one row of its table, from the earliest K the
case allows, and the run prints ``no take probe in this build, the rssi
records after 6 configuration takes matched one take beat each``. This is
weaker than the exact check, because a wrong sum can equal the sum of
another take beat.

In the symbols run the takes fall after 86, 222, 34, 146 and 147 beats of
symbols 5, 5, 4, 6 and 10, and after 23 beats of symbol 1 for the core
reset. Both checks were seen to fail on an ingest that counts RBs from beat
to beat under the configuration of each beat's input stage::

    BENCH FAIL: rssi record 0 is 0x2040eada, expected 0x2040ebf2 with the take after 86 beats of symbol 5
    BENCH FAIL: rssi record 0 is 0x2200dde5, expected 0x2200dee2 with the take after 23 beats of symbol 1

The second line comes from a copy of the case with the core reset alone,
because a run stops at its first failure. Without the probe the first case
failed at its third take (``rssi record 2 is 0x2082b87d, which no take
after 0 to 288 beats of symbol 5 gives ...``), and the core reset case
passed, because its wrong record equals the sum for a later take.

Resets
------

Each reset is tested alone, with traffic at its ports when it is asserted,
and each port is used again in the first cycle in which it may take a
transfer (I Resets at the ports). The testbench counts clock edges with its
own copy of each reset synchronizer (``tb/slrx_tb_reset_window.sv``), which
follows the reset input directly in scan mode. Counted from the fall of the
reset input, the ready outputs and csr_ack must be low from the third edge and
the valid outputs from the fourth. Counted from its rise, the first transfer
is taken at the third edge, or at the first in scan mode. The core_reset case
runs in both modes, and every run passes its power-up resets through the same
first-cycle checks.

The testbench adds register traffic to every reset after power-up. Through a
core reset it reads STATUS back to back, from the fall of rst_n until eight
cfg_clk cycles after its release, and register steps wait for these reads to
end. CORE_IN_RESET is compared only where the core reset level was the same
at the three cfg_clk edges before the request, which allows for its
synchronizer and the read register. Before a configuration reset it reads ID
back to back, so that requests meet the fall of cfg_rst_n. A request is taken
at every second edge. The last one before the reset is taken at the first
edge after the fall in the first configuration reset of a run and at the
second edge in the next, alternately.

Two resets at the end of the core_reset case exercise the streams:

* A 24-cycle reset runs alongside later steps. It is asserted 200 cycles
  after llr_tready fell in the middle of a PSSCH packet, so an LLR beat waits
  at the port and the LLR buffer is full. rec_tready has been low since before
  the slot, so a record waits at the port and two RSSI records and one RSRP
  record wait in the history ring. A second decode result waits in the queue.
  A third is offered from the fifth edge of the reset and held until it is
  taken. Both stalls end a few cycles before the release, so a buffer that the
  reset left full would still hold its data when the reset ends.
* A 40-cycle reset is asserted 284 beats into symbol 0 of slot 21, so the
  beat with smp_tlast is offered in the first cycle after release and ends
  the discarded symbol. Symbol 1 must then be written, which the slot's PSCCH
  and PSSCH packets, RSSI records and SYMBOL_ERRORS show. In scan mode the
  first beat after release is beat 285.

A check is named by the message that it prints when it fails.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 30 38

   * - reset
     - port
     - when
     - run and stimulus
     - check
   * - rst_n
     - smp_*
     - during
     - core_reset, beats offered as the reset falls 100 beats into symbol 6
       and 284 beats into symbol 0
     - ``ready high while the core is in reset``
   * - rst_n
     - smp_*
     - first cycle
     - core_reset, the rest of both symbols, with the smp_tlast beat of
       symbol 0 in the first cycle
     - ``smp_tready low in the first cycle after the core reset``, and the
       LLR, record and counter comparisons of slot 21
   * - rst_n
     - dec_*
     - during
     - core_reset, a result offered from the fifth edge of the 24-cycle reset
     - ``ready high while the core is in reset``
   * - rst_n
     - dec_*
     - first cycle
     - core_reset, a result offered in the first cycle after the 16-cycle and
       the 24-cycle reset
     - ``dec_ready high in the first cycle after the core reset, before the
       core holds a configuration``, and DROPPED_JOBS, which counts each
       result once its job finds the grid invalid
   * - rst_n
     - llr_*
     - during
     - core_reset, the 24-cycle reset with a beat stalled in mid-packet
     - ``llr_tvalid high while the core is in reset``, and the LLR
       comparison, which ends the packet at the reset and expects nothing of
       the queued job
   * - rst_n
     - llr_*
     - first cycle
     - core_reset, llr_tready high from a few cycles before the release
     - ``llr_tvalid high after a core reset, before the core holds a
       configuration``
   * - rst_n
     - rec_*
     - during
     - core_reset, the 24-cycle reset with a record stalled at the port and
       three in the ring
     - ``rec_tvalid high while the core is in reset``, and the record
       comparison, which expects the three to be lost
   * - rst_n
     - rec_*
     - first cycle
     - core_reset, rec_tready high from a few cycles before the release
     - ``rec_tvalid high after a core reset, before the core holds a
       configuration``
   * - rst_n
     - csr_*
     - during
     - core_reset, STATUS reads through the four resets of the case
     - ``STATUS read ... through a core reset, CORE_IN_RESET expected 1``,
       ``a core reset of 40 cycles never read as CORE_IN_RESET`` and the
       register port monitor
   * - rst_n
     - csr_*
     - first cycle
     - core_reset, STATUS reads until eight cfg_clk cycles after release
     - ``STATUS read ... through a core reset, CORE_IN_RESET expected 0`` and
       the register port monitor
   * - cfg_rst_n
     - csr_*
     - during
     - cfg_reset (the last request before the reset at the first edge, then
       at the second), drops, backpressure and symbols, ID reads into the
       reset
     - ``ID read ... around the configuration reset``, ``csr_ack missing in
       the cycle after a request`` (first edge), ``csr_ack high while the
       configuration domain is in reset`` (second edge) and ``csr_rdata is
       ... while csr_ack is low``
   * - cfg_rst_n
     - csr_*
     - first cycle
     - cfg_reset, drops, backpressure and symbols, an ID read held from the
       third edge of the reset
     - ``register read not taken in the first cycle after the configuration
       reset`` and ``ID read ... after the configuration reset``
   * - cfg_rst_n
     - smp_*, dec_*, llr_*
     - during
     - symbols (300 one-beat symbols), drops (300 decode results), cfg_reset
       (LLR beats of a job through resets of 8 and 6,000 cfg_clk cycles)
     - the sample, LLR and counter comparisons
   * - cfg_rst_n
     - rec_*
     - during
     - none
     - not covered

A configuration reset leaves the core running, so the core's ports see no
release and have no first-cycle row. Beyond the table, the following is not
tested:

* No run writes a register in the first cycle after a configuration reset.
  The access there is the held read of ID, because a write made by the
  testbench would change the bank under the case.
* No record is transferred while a configuration reset is held. The
  backpressure run holds rec_tready low through its reset.
* A decode result taken at the first or second edge after rst_n falls is
  allowed and then lost. No run offers one there.

The interface specification lists rec_tready among the outputs that are low
from the third edge. It is an input, so the testbench holds rec_tvalid to the
rule of the valid outputs instead.

Each check was seen to fail once. The damage was made to a copy of the RTL,
of the testbench or of the case outside the checkout, and the committed files
pass.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - damage
     - runs
     - failure
   * - dec_ready register reset to 1 (``slrx_control.sv``)
     - core_reset, both modes
     - ``dec_ready high in the first cycle after the core reset, ...``
   * - LLR buffer without reset (``slrx_llr_port.sv``)
     - core_reset, both modes
     - ``llr_tvalid high after a core reset, ...``
   * - record output buffer without reset (``slrx_sensing.sv``)
     - core_reset, both modes
     - ``rec_tvalid high after a core reset, ...``
   * - LLR buffer without reset, and llr_tvalid not gated by the reset
     - core_reset, both modes
     - ``llr_tvalid high while the core is in reset``
   * - ring pointers and record output buffer without reset, and rec_tvalid
       not gated by the reset
     - core_reset, both modes
     - ``rec_tvalid high while the core is in reset``
   * - sample accept held off for one cycle after the reset
       (``slrx_ingest.sv``)
     - core_reset
     - ``rssi record 4 is 0x254078b4, expected 0x25407942``
   * - CORE_IN_RESET read as 0 (``slrx_config_bank.sv``)
     - core_reset, both modes
     - ``STATUS read 0x00000000 through a core reset, CORE_IN_RESET
       expected 1``
   * - csr_ack not gated by the reset (``slrx_config_bank.sv``)
     - cfg_reset, drops
     - ``csr_ack high while the configuration domain is in reset``
   * - testbench expecting ID with bit 0 inverted around the reset
     - cfg_reset, drops
     - ``ID read 0x534c5258 around the configuration reset``
   * - testbench judging CORE_IN_RESET only where the level was low
     - core_reset, both modes
     - ``a core reset of 40 cycles never read as CORE_IN_RESET``
   * - case with a CFG_RESET step during the 24-cycle core reset
     - core_reset
     - ``step 147 starts a reset while a core reset runs alongside``

Without the checks and steps of this section, the runs pass with each RTL
damage of the table. The late sample accept also passes in scan mode, where
the beat of the first cycle after release is one that the ingest discards in
any case.

Case format
-----------

Each run reads ``tests/cases/NAME/``. Every file is ``$readmemh`` text whose
first line is a comment that names its generator
(``// generated by model/gen_cases.py, do not edit``, or
``tests/cases/gen_core_reset.py`` for core_reset).

.. list-table::
   :header-rows: 1

   * - file
     - width
     - content
   * - ``meta.hex``
     - 32
     - steps, sample beats, LLR beats, RSRP, RSSI and PSFCH records, final
       DROPPED_JOBS, ZERO_DET_PAIRS, SYMBOL_ERRORS, DROPPED_RECORDS
       (0xFFFFFFFF when not predicted), watchdog limit in clk cycles, decode
       results that must be taken in the cycle of a configuration take
   * - ``samples.hex``
     - 74
     - {smp_tuser, smp_tdata} of each beat in sending order
   * - ``steps.hex``
     - 128
     - {op[7:0], a[23:0], b[31:0], c[63:0]}
   * - ``llr.hex``
     - 58
     - {mark, llr_tlast, llr_tuser, llr_tdata} of each expected beat
   * - ``rsrp.hex``, ``rssi.hex``, ``psfch.hex``
     - 32
     - expected records of each kind in order
   * - ``takes.hex``
     - 32
     - number of watched takes, then for each the symbol, the index of its
       first RSSI record, the record count R, the earliest allowed K and
       289 rows of R records (section RSSI after a configuration take)

.. list-table::
   :header-rows: 1

   * - op
     - step
     - fields
   * - 0x01
     - SYMBOL
     - a beats from beat index b, smp_tlast on the last (none when c[1] is
       set)
   * - 0x02
     - DECODE
     - c is the decode result, a[0] marks the turnaround start. When b[0] is
       set, the next SYMBOL step presents the result, and its first beat is
       taken exactly b[15:8] cycles after it
   * - 0x03
     - CSR_WRITE
     - register a[7:0] gets b, alongside later steps when c[0] is set (later
       register and reset steps wait for it), from beat c[47:32] of the next
       SYMBOL step when c[1] is set, and with its take watched when c[2] is
       set
   * - 0x04
     - CSR_CHECK
     - register a[7:0] must equal b under mask c[31:0]
   * - 0x05
     - WAIT_LLR
     - wait for b LLR beats in total
   * - 0x06
     - CORE_RESET
     - rst_n low for a cycles at c[7:0] ps after a clk edge (0 is
       mid-cycle), when b[0] is set starting b[31:8] beats into the next
       SYMBOL step, and alongside later steps when b[1] is set (those start
       from the fourth edge of the reset and must not start another reset).
       The take that follows is watched when b[2] is set
   * - 0x07
     - CFG_RESET
     - cfg_rst_n low for a cfg_clk cycles, alongside later steps when b[1]
       is set (those steps must not use the register port until it ends)
   * - 0x08
     - WAIT
     - a clk cycles
   * - 0x09
     - LLR_STALL
     - llr_tready low for the next a cycles, alongside later steps
   * - 0x0A
     - REC_STALL
     - rec_tready low for the next a cycles, alongside later steps
   * - 0x0B
     - WAIT_RECORDS
     - wait for b records in total
   * - 0x0C
     - CFG_CLOCK
     - cfg_clk period of a ps from the next edge on

The mark bit is set on the beat that holds the last LLR of each data symbol of
a full-band two-layer PSSCH job, in the workload run only. A packet whose
expected beats all carry the error bit is dropped in mid-packet. Its expected
data are the LLRs produced before the drop followed by zeros, and the
testbench accepts the expected data with the error bit clear up to any beat
and zero data with the error bit set from that beat on.

Generation
----------

``python3 model/gen_cases.py`` rewrites every run but core_reset, together
with the bad case take_bad, and ``python3 model/gen_cases.py NAME ...``
rewrites the named ones. It uses numpy and fixed seeds, so the output is
reproducible.
``python3 tests/cases/gen_core_reset.py`` writes core_reset. It builds the
model's core_reset run and adds the two resets of section Resets, and
``model/gen_cases.py`` skips that run with a note. The channel simulator
(``model/channel.py``) draws 2x2 Rayleigh channels with three taps at 0, 3 and
7 samples of a 512-point FFT, NR QAM data, DMRS from the same Gold sequence
and cover codes as the model, PSCCH DMRS on subcarriers 4g + 1, PSFCH base
sequences with a cyclic shift, and complex Gaussian noise, and rounds and
clips the samples to 16 bits. Unless a run says otherwise, each layer is
received at an RMS amplitude of 2,048 LSB, and NOISE_VAR holds half of the
sample noise variance.

A run keeps the core ahead of the sample port by construction. The decode
result of a slot is sent after the symbols that its job reads, and no symbol
of the next slot is sent before every LLR of the slot has been received
(WAIT_LLR), so a job is dropped only where the run means it. Configuration
writes are made between jobs and followed by a 200-cycle wait and a STATUS
check. Counters are read after a 400-cycle wait. Each symbol is followed by
a wait of 600 cycles, or 6,800 cycles in the workload run. The slots of the
overwrite sweep in the drops run are sent without a gap.

The model runs a job as soon as its decode result arrives and has no notion
of time. Where a DECODE step places the next symbol after the result, the
generator therefore gives the model the first beat of that symbol before the
result. The prediction holds only while the job reads the new symbol before
it produces its first LLR, which is the case for the sweep's delays of at
most 7 cycles. The model also applies a register write at once and fixes a
job's configuration when the job starts, while the core takes a new
configuration only when no job runs or waits. The cases write the
configuration between jobs, so no job shows the difference. For a watched
take the model is told the number of written beats after which the take
falls, and the generator runs it once for every such number.

The cases take 7.5 MB. The watchdog limit in ``meta.hex`` is twice the
run's length counted at 60 cycles a pair, plus 20,000 cycles.

Sanity check
------------

``python3 model/check_decisions.py`` sends one slot for each modulation and
layer count through the channel simulator and the model and compares the sign
of every PSSCH LLR with the transmitted bit (a zero LLR counts as an error).
At 40 dB SNR over a fixed, well-conditioned 2x2 channel every decision must be
correct. It also prints the bit error rate at 20 dB over the Rayleigh
channels and, for comparison, that of a floating-point MMSE equalizer with the
true channel on the same samples. It exits with status 1 when a high-SNR
decision is wrong. A demapper with inverted signs makes every decision of the
two-layer QPSK row wrong.

The run at commit ``bd30480`` (seed 7) passed: no decision is wrong at 40 dB
for any modulation and layer count, PSCCH included. At 20 dB the bit error
rates are:

.. list-table::
   :header-rows: 1

   * - layers
     - modulation
     - model
     - floating-point MMSE, true channel
   * - 1
     - QPSK
     - 0.0000
     - 0.0000
   * - 1
     - 16QAM
     - 0.0025
     - 0.0004
   * - 1
     - 64QAM
     - 0.0420
     - 0.0273
   * - 1
     - 256QAM
     - 0.1209
     - 0.0856
   * - 2
     - QPSK
     - 0.0037
     - 0.0002
   * - 2
     - 16QAM
     - 0.0416
     - 0.0158
   * - 2
     - 64QAM
     - 0.1195
     - 0.0675
   * - 2
     - 256QAM
     - 0.1705
     - 0.1149

The comparison equalizer uses the true channel, so the gap includes the loss
of the least-squares estimate and its interpolation as well as the
fixed-point rules. The share of each has not been measured. An earlier
version of the rules failed this check, because G11 of a single-layer pair
held only the narrowed noise variance and the determinant vanished. The
constant G11, the determinant's own shift and the weights' headroom in the
specification come from that failure.

Mutants
-------

The mutant check passes its bars. With the runs above, the draws before the
release caught 29 of 30 mutants over all modules and 18 of 20 in control
logic. Their three survivors (the demapper's kind select, the RSSI write of
last_result and the estimate loader's address) are unobservable. In the
sign-off runs of release 1.0 and of the ninth pass (run records of the
eighth and ninth passes) the same draw caught 29 of 30 and 19 of 20: the check set the estimate loader's address
mutant aside (a verdict that the check gives to a change seen only at a
RAM's pins; why the earlier draws kept it as a survivor was not looked
into), and the other two survived. On the RTL with the duo program and the
RSSI subchannel at the grid write (commit ``af89d9c``),
``signoff run signoff/slrx.toml --only lock,design,bench,coverage,mutants``
drew 30 mutants over all modules and caught all of them, and caught 19 of 20
in control logic; the survivor is the RSSI write of last_result, and the
check set one more aside. The same run on the RTL with the registered write
strobes of the estimate store (commit ``933ae2f``) gave the same counts and
the same survivor. The table lists these and the
other survivors of recent draws, with the run that now catches each or the
reason why no run at the ports can. An unobservable mutant changes no output
in any reachable state, but its equivalence proof does not finish within the
check's time limit, so the check keeps it as a survivor. Each mutant of the
table was also applied by hand to a copy of the RTL. The named runs then
fail, and for each unobservable one every run passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - ``slrx_ingest.sv``, state_valid kept at the end of a short or long
       symbol
     - Caught by ``symbols``. The symbol stays valid but incomplete, so its
       job waits for the next slot instead of being dropped, and DROPPED_JOBS
       reads 0 before that slot is sent.
   * - ``slrx_config_core.sv``, an increment that does not saturate at 255
     - Caught by ``drops``, ``cfg_reset``, ``symbols`` and ``backpressure``,
       one run for each of the four increments. The increment held through a
       long configuration reset wraps, and its counter reads less than 255.
   * - ``slrx_reset_sync.sv``, the reset bypass stuck at 0 in scan mode
     - Caught by ``core_reset +scan_mode=1`` in either instance. In the core
       domain smp_tready stays high while rst_n is low, and in the
       configuration domain the ID read held during the reset is answered.
   * - ``slrx_gold_jump_pkg.sv``, one mask bit of the two-bit x2 step, in
       DMRS slot 3 only (g_x2[3])
     - Unobservable. Only PSCCH jobs take the two-bit step (step_half is
       is_pscch), and they use DMRS slots 0 to 2. A PSSCH job takes four-bit
       steps and loads slot 3 by a jump before it reads it. The same bit in
       every slot is caught by ``pscch``.
   * - ``slrx_eq_core.sv``, fill_valid inverted in the demapper's kind select
     - Unobservable. The LLR port takes a packet's kind from its first group
       only. A zero-fill group is never first, and while a program group is
       issued the job walker still holds the kind of its job, because it
       drains the equalizer before it takes the next job.
   * - ``slrx_eq_sequencer.sv``, the slot compare of a reciprocal result
       stuck at 1
     - Unobservable. Every slot's shift terms then follow every reciprocal
       result. In the modulo program each slot reads a shift term at most 12
       rows after it issues the reciprocal, while the same reciprocal of the
       next slot is issued 22 rows later. The solo program ends before a
       modulo pair that joins it issues its first reciprocal.
   * - ``slrx_rssi.sv``, last_result written without read_add
     - Unobservable. Every read of last_result (the forward, the base of the
       next update and the sum write) is qualified by read_add of the cycle
       before, so a value written in another cycle is never read.
   * - ``slrx_est_loader.sv``, load_addr taken from the fetch address outside
       BUFFER_EMPTY
     - Unobservable. The estimate SRAMs use load_addr only while a request
       is granted, and while a request is open the job walker keeps its
       pair, so the fetch address equals load_addr. The change reaches only
       the address pins of idle SRAMs.
   * - ``slrx_fifo.sv``, write_ready of the LLR buffer stuck at 1
     - Unobservable. The space flag stops pair starts while more than two of
       the 19 entries and the carry register are in use, and the pairs in
       flight complete at most 17 beats, so the buffer is never written while
       it is full.

Gate-level simulations
----------------------

Two simulations run on the final netlist with functional cell models. Yosys
reads the slow-corner Liberty files of the LVT, SLVT and RVT libraries (AO,
INVBUF, OA, SEQ and SIMPLE) without ``-lib`` and writes one module for each
cell. Every clocked assignment of those models is rewritten as
``Q <= CLK ? D : Q``, so that a clock edge to or from X loads X wherever the
next state differs from the present one. The ICG cell comes from the bench
models, and so do the SRAMs of the scan flush. Physical-only cells are not in
the netlist, because the flow writes it without them.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``GATES_NETLIST``
     - ``build/flow/results/asap7/slrx/base/6_final.v``
   * - ``GATES_CHAINS``
     - ``build/flow/results/asap7/slrx/base/scan_chains.txt``
   * - ``GATES_DIR``
     - ``build/gates``

Scan flush
~~~~~~~~~~

``make scan-sim`` shifts every chain at once in Verilator. scan_en and
scan_mode are high, both resets are held high, and clk and cfg_clk run in
phase at 10 ns. The chain lengths are read from the chain listing, which
must hold chains 0 to 15 in order, each line with as many instance names as
its length.

Each chain receives three runs of n bits, where n is the longest chain plus
16. The first run is a single one at bit 8 + 3c for chain c, so a crossed or
shortened chain moves it. The second alternates, and the third is a 16-bit
LFSR with a seed of its own for each chain. scan_in changes and scan_out is
sampled at the falling edge. Because SDFH has only a QN output, a bit leaves a
chain of length L exactly L cycles after it enters, inverted when L is odd.
The first L samples of each chain are not compared.

The simulation prints one line per chain with its length and result, and
``SCAN PASS`` or ``SCAN FAIL``. It exits with status 1 on any wrong bit.
Verilator is used because Icarus takes 13 minutes for the same shift.

Reset to known outputs
~~~~~~~~~~~~~~~~~~~~~~

``make reset-sim`` runs in Icarus. Every flip-flop, latch and SRAM output
starts at X. The SRAM models used here (``tests/reset/four_state_sram.sv``)
load X into the read word when the clock, enable, write enable or address is
unknown, and an unknown write makes the addressed word, or every word,
unknown. Both resets are low from power-up for 32 cfg_clk cycles (128 clk
cycles) with clk at 1.0 ns and cfg_clk at 4.0 ns, 0.37 ns apart, and are
released together a quarter of a clk cycle after a cfg_clk edge. The block
then runs for 400 clk cycles with idle inputs: every valid and csr_req low,
llr_tready and rec_tready high, scan_en and scan_mode low, and data zero.

Each control output is sampled in the middle of its clock's cycle from the
fourth rising edge after power-up, in reset and after the release, and must
never be X or Z. Data outputs are not checked.

.. list-table::
   :header-rows: 1

   * - output
     - clock
   * - smp_tready
     - clk
   * - dec_ready
     - clk
   * - llr_tvalid
     - clk
   * - llr_tlast
     - clk
   * - rec_tvalid
     - clk
   * - csr_ack
     - cfg_clk

The simulation prints each output's level in reset and at the end, then
``RESET PASS`` or ``RESET FAIL``, and exits with status 1 on any unknown
sample.

Bad cases
~~~~~~~~~

Each bad case damages a copy of the netlist with a script in
``tests/cases/``, and its target passes only when the simulation fails in
the expected place.

.. list-table::
   :header-rows: 1

   * - target
     - damage
     - required result
   * - ``scan-sim-bad``
     - SI of flip-flops 200 and 201 of chain 6, counted from 0 at scan_in,
       exchanged (``SCAN_BAD_CHAIN``, ``SCAN_BAD_POSITION``), so the chain is
       one stage short and flip-flop 200 loops on itself
     - chain 6 fails, and no other
   * - ``reset-sim-bad``
     - the input pin that carries only the synchronized reset, on the nearest
       gate before a flip-flop behind rec_tvalid (``RESET_BAD_PORT``), tied
       to its level after release
     - rec_tvalid is unknown

The reset script finds that pin by evaluating the cell functions with
scan_mode and scan_en low, both reset inputs high and each synchronizer's
second stage at 1.

Results
~~~~~~~

The scan stitch names each scan enable buffer and lockup latch like the net
that it drives, which Verilog does not allow, so Icarus, Verilator and Yosys
all reject a netlist written straight from the stitched database. The final
report step of the flow renames those nets before it writes the final
database and netlist. Both simulations below ran on the final netlist of the
first full pass (``build/flow/results/asap7/slrx/base/6_final.v``), which
holds the 378 lockup latches, with the chain listing of the same run.

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - result
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - 782
     - pass
   * - 2, 4, 6, 8, 10, 12, 14
     - 783
     - pass
   * - 15
     - 312
     - pass

All six control outputs were known in every sample, low in reset, and at the
end smp_tready and dec_ready were high and the others low. In a run sampled
from the first edge, the five clk outputs were X after the first clk edge and
llr_tlast also after the second, so the models do start unknown.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``scan-sim``
     - ``SCAN PASS: 16 chains, 2397 bits through each``
     - 3.5 min, nearly all of it the Verilator build
   * - ``scan-sim-bad``
     - ``chain  6  length  783  FAIL  1217 of 2397 bits wrong, first at shift
       cycle 783``
     - 3.1 min
   * - ``reset-sim``
     - ``RESET PASS: 6 control outputs known from edge 4``
     - 1.0 min, of which 24 s is the Icarus build
   * - ``reset-sim-bad``
     - ``rec_tvalid  clk  523 samples  in reset 0  after release x  FAIL  398
       unknown, first at 129.00 ns``
     - 1.0 min, of which 21 s is the damage script

Neither simulation has delays, so shift-path hold and reset recovery are left
to static timing. The scan flush checks the length and the inversion of each
chain, not that the listing names its flip-flops in the order of the
netlist.

Changes after the RTL freeze
----------------------------

The specification's freeze section lists each change with its reason. After
the change of ``core_idle`` in ``slrx_control.sv`` (a decode result taken in
the cycle of a configuration take is checked against the new configuration),
``signoff run signoff/slrx.toml --only lock,design,bench,coverage,mutants``
ran on the changed RTL and passed with the figures of the frozen RTL: 12 runs,
3,168 cycles for a full-band two-layer symbol, a turnaround of 60 cycles,
99.24% of lines and 97.80% of branches, 29 of 30 mutants and 18 of 20 control
mutants caught, with the same three survivors. Synthesis of the changed RTL
gave 101,799 cells (31,680 um2) against 102,159 (31,702 um2).

Not run on the changed RTL: the equivalence checks and the gate-level
simulation, which read the netlists of a layout (the final database), and no
layout of the changed RTL exists yet; they run with the next full pass.

The new rule is tested at the end of the drops run. Each of three register
writes runs alongside a burst of 40 decode results in consecutive cycles,
followed by one cycle without a result and then a last result. The results
of the burst are rejected under either pool (DMRS field 3, NUM_SUBCH zero, an
allocation from subchannel 2), so their outcome does not depend on the cycle
of the take. The offer crosses while the burst runs. The core
checks each result in the cycle after its transfer and takes no
configuration in that cycle, so it takes the write in the cycle after the
gap, in which the last result is transferred. The reference model applies
each write before the results that follow it, which is the specification's
outcome for a result taken in the cycle of the take.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - write
     - last result
     - expected, new configuration
     - old configuration
   * - POOL from two 12-RB subchannels to one (6 PSCCH RBs, 3 symbols)
     - subchannel 1, tag 4
     - rejected, counted in DROPPED_JOBS
     - a packet with tag 4
   * - POOL back to two subchannels (10 PSCCH RBs, 2 symbols)
     - subchannel 1, two layers, 64QAM, tag 5
     - 1,584 LLR beats and an RSRP record
     - rejected
   * - LLR_SCALE from 14 to 15
     - subchannel 0, one layer, 16QAM, tag 6
     - 600 LLR beats at LLR_SHIFT 15 and an RSRP record
     - the LLRs at LLR_SHIFT 14

The take itself is internal, so ``make bench`` binds a probe
(``tb/slrx_tb_take_probe.sv``) into the top level that counts the cycles
in which dec_valid, dec_ready and core_config_take are all high. Word 11 of
``meta.hex`` gives the count that a run requires (3 for drops), and a run
with fewer fails with ``N decode results taken in the cycle of a
configuration take, 3 required``. The sign-off bench must not reach inside
the design and also runs on netlists, so it is built without the probe. Its
runs say so in a note and check the outcomes only.

``make bench`` on the changed RTL passed all 12 runs. Drops counted 3
coincident cycles and every other run 0. The same run passed with 3 at core
clock periods of 0.999, 1.0005 and 1.001 ns, which move the crossing against
the burst. With the frozen ``core_idle`` (which also waits for
``decode_fire``) in a copy of the RTL, drops fails on the outcome alone,
because the last result of the first write is accepted under the old pool::

    BENCH FAIL: llr beat 7656 is 0x04165fe7b5531c9, expected 0x05165fe7b5531c9

The bad case ``tests/cases/take_bad`` makes the same three writes with a gap
of two cycles. The core then takes each write in the second gap cycle and
the last result follows one cycle later under the new configuration, so
every output matches. ``make bench-bad`` passes only when this run fails on
its count and on nothing else::

    bench: 0 decode results taken in the cycle of a configuration take
    BENCH FAIL: 0 decode results taken in the cycle of a configuration take, 3 required
    BENCH FAIL: 1 failures in run take_bad

Note that results in consecutive cycles hold off a take for as long as they
arrive. In the drops run the offer is seen 8 or 9 cycles after the first
result of a burst and taken 32 or 33 cycles later, after the last. The
specification states that the core takes an offer when no job is running and
bounds neither delay, so the runs accept it (interface specification, section
Outcomes where requests meet).

With these runs, ``signoff run signoff/slrx.toml --only
lock,design,bench,coverage,mutants`` on commit ``ad3293a`` passed design,
bench, coverage and mutants with the figures above (99.24% of lines, 97.80%
of branches, 29 of 30 and 18 of 20 mutants caught, the same three
survivors), in 11 min 49 s with 4 jobs. The lock check was not applicable in
that run's checkout, which had no copy of the locked limits beside it.

The overwrite sweep at the end of the drops run tests the estimator's check
in every read cycle: for every delay the job must be dropped and counted
before it sends a beat.
