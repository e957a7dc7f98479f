Lowland-SLRX specification
==========================

Lowland-SLRX is the sidelink slot receiver of a V2X modem. It takes the
frequency-domain samples of each slot from the FFT, writes them to a resource
grid, estimates the 2x2 channel from the PSSCH DMRS, equalizes one or two
layers with MMSE weights and sends max-log LLRs to the decoder cluster. It also
equalizes and demaps the single-layer QPSK control channel (PSCCH), detects
feedback-channel (PSFCH) sequences by correlation and logs sensing
measurements. The block is one flat ASAP7 hard macro clocked at 1.0 GHz, with
about 50,000 placed cells and nine SRAM macros. Ports, registers and record
formats are given in the Lowland-SLRX interface specification. The reference
model in ``model/`` follows this document bit for bit, and every output of the
block is bit-exact to it.

Slot format
-----------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - subcarrier spacing
     - 60 kHz
   * - slot
     - 0.25 ms, 14 OFDM symbols, 250,000 core cycles
   * - bandwidth
     - 24 resource blocks, 288 subcarriers, 144 subcarrier pairs
   * - receive antennas
     - 2
   * - PSSCH
     - 1 or 2 layers, QPSK, 16QAM, 64QAM or 256QAM, 2 to 4 DMRS symbols
   * - PSCCH
     - 1 layer, QPSK, 2 or 3 symbols
   * - resource elements
     - 8,064 a slot over both antennas

Subcarrier pair p holds subcarriers 2p and 2p+1. A resource block holds 12
subcarriers, so RB r covers pairs 6r to 6r+5.

The symbols of a slot have these roles:

.. list-table::
   :header-rows: 1

   * - symbol
     - role
   * - 0
     - AGC copy of symbol 1, written to the grid and never read
   * - 1 to 12
     - PSSCH, PSCCH and DMRS, in a slot without PSFCH
   * - 1 to 9
     - PSSCH, PSCCH and DMRS, in a slot with PSFCH
   * - 10
     - guard, in a slot with PSFCH
   * - 11, 12
     - PSFCH (11 is the AGC copy of 12), in a slot with PSFCH
   * - 13
     - guard

A slot carries PSFCH when the PSFCH period of the resource pool is not zero
and the slot number is a multiple of it (interface specification, register
PSFCH_CONFIG).

The resource pool has NUM_SUBCH subchannels of SUBCH_SIZE resource blocks
each, starting at RB 0. Subchannel c covers RBs c x SUBCH_SIZE to
(c+1) x SUBCH_SIZE - 1. The PSCCH of a transmission lies in the first
PSCCH_RBS resource blocks of the first subchannel of its PSSCH allocation, in
symbols 1 to PSCCH_SYMBOLS (2 or 3). Those resource elements carry no PSSCH
data.

The DMRS symbols depend on the DMRS count of the decode result and on whether
the slot carries PSFCH. DMRS symbols carry no PSSCH data.

.. list-table::
   :header-rows: 1

   * - DMRS count
     - slot without PSFCH
     - slot with PSFCH
   * - 2
     - 4, 10
     - 4, 8
   * - 3
     - 4, 7, 10
     - 4, 6, 8
   * - 4
     - 4, 6, 8, 10
     - 4, 5, 7, 8

The data symbols of a PSSCH are the symbols 1 to 12 (1 to 9 with PSFCH) that
are not DMRS symbols. Within a data symbol the data resource elements are all
subcarriers of the allocation, except those of the PSCCH in symbols 1 to
PSCCH_SYMBOLS.

Units
-----

The data flow runs from west to east across the short axis of the block. Cell
counts are synthesis estimates from the plan.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - macros
   * - ingest
     - ``slrx_ingest``
     - sample port, 8-beat skid buffer, grid write address, symbol validity,
       RSSI power per subchannel
     -
   * - grid
     - ``slrx_grid``
     - four SRAM wrappers, write priority, read arbitration for the grid
       loader, the estimator and the PSFCH detector
     - 4 x fakeram7_2048x39
   * - estimator
     - ``slrx_estimator``
     - Gold sequence with jump-ahead, DMRS descrambling, FD-OCC despreading,
       least-squares estimate, frequency interpolation, DMRS power
     -
   * - estimate store
     - ``slrx_est_store``
     - four SRAM wrappers, estimator write port, loader read port
     - 4 x fakeram_256x128
   * - equalizer core
     - ``slrx_eq_core``
     - sequencer, register file, NUM_CMAC complex multiply-accumulate units,
       reciprocal unit, estimate loader, grid loader
     -
   * - demapper
     - ``slrx_demapper``
     - SINR scaling, max-log LLRs, 6-bit saturation
     -
   * - LLR port
     - ``slrx_llr_port``
     - packing, output buffer, 48-bit stream
     -
   * - control
     - ``slrx_control``
     - decode-result port, job queue, slot context, PSCCH schedule, drop rules
     -
   * - PSFCH detector
     - ``slrx_psfch``
     - base-sequence correlation, cyclic-shift search, energy threshold
     -
   * - sensing
     - ``slrx_sensing``
     - RSRP, RSSI and PSFCH records, history ring, record port
     - 1 x fakeram7_256x32
   * - configuration
     - ``slrx_config``
     - register port, register bank, counters, clock-domain crossings
     -

The sizing parameter is NUM_CMAC on the top module ``slrx``, accepted from 1
to 3. The register file has 2 x NUM_CMAC + 3 read ports and NUM_CMAC + 3 write
ports. The value chosen after the first synthesis, and the reason, are stated
in the section Sizing.

Sizing
~~~~~~

NUM_CMAC is 2. The first synthesis gave 93,989 cells at NUM_CMAC = 2, and
about 82,000 are estimated at NUM_CMAC = 1, both well above the plan's
estimate of 50,000 placed cells. The generator finds a solo and a duo program
at NUM_CMAC = 2 only, so at 1 and 3 every job starts in the modulo program.
The figures below come from ``make bench-sizing``, which runs the turnaround
and workload runs at each value and fails when a turnaround at NUM_CMAC = 1
is above 84 cycles.

.. list-table::
   :header-rows: 1

   * - NUM_CMAC
     - full-band two-layer symbol (cycles)
     - worst turnaround (cycles)
     - formats over 64 cycles
   * - 1
     - 6,192
     - 111 (one-layer QPSK)
     - 4 (the others up to 69)
   * - 2
     - 3,168
     - 64 (one-layer QPSK)
     - 0
   * - 3
     - 2,016
     - 81 (one-layer QPSK)
     - 4 (the others up to 68)

NUM_CMAC = 1 would come nearer the cell estimate, but it misses the
turnaround with four formats, and its symbol time is above the 3,500 cycles
that the sign-off limits hold. Its one-layer QPSK takes 111 cycles, above
the 84 cycles to which NUM_CMAC = 1 is held, so ``make bench-sizing`` fails.
A duo program of the present operations would not mend that: it would issue
60 CMAC operations on one CMAC from row 1, so its last group would be read at
row 64 or later, 85 cycles after the decode result. A mend needs fewer
operations for the first two pairs of a one-layer job, and none is made.
NUM_CMAC = 2 meets every target.
The run record of the trial synthesis gives the unit counts.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - words used
     - organization
   * - resource grid
     - fakeram7_2048x39, 4
     - 2,016 of 2,048
     - one SRAM for each receive antenna and subcarrier parity
   * - channel estimates
     - fakeram_256x128, 4
     - 144 for PSSCH, up to 72 for PSCCH
     - SRAM d holds DMRS symbol d of the current PSSCH job, and PSCCH
       symbol d of the current PSCCH job
   * - history ring
     - fakeram7_256x32, 1
     - 256
     - circular buffer of 32-bit records

Grid SRAM ``u_ram(2a + q)`` holds antenna a and subcarrier parity q. The word
of subcarrier k in symbol s is at address s x 144 + floor(k / 2). I is in bits
15:0 and Q in bits 31:16. Bits 38:32 are written as zero and never read.

Estimate SRAM words 0 to 143 hold the PSSCH estimate of pair p at address p,
with h00 in bits 31:0, h01 in 63:32, h10 in 95:64 and h11 in 127:96. Entry
h(r,t) belongs to receive antenna r and layer t, with I in the low and Q in
the high 16 bits. Words 144 to 215 hold PSCCH estimates. The PSCCH pairs of
all candidates of a slot are numbered j = 0, 1, ... in candidate order and
then pair order, and pair j is stored in word 144 + floor(j / 2), even j in
bits 63:0 and odd j in bits 127:64, with h0 in the low and h1 in the high 32
bits of each half. The macro has no write mask, so the estimator holds the
even pair and writes both together.

The kit's fakeram Verilog ORs a write into the old word, and its Liberty is
typical only. Every wrapper is simulated with the project's own model of the
macro (``tb/models``), which stores the written word and returns the old word
on a read, one cycle after the address. SRAM timing is derated by 10%, and
figures that rest on these views are estimates.

Ingest and grid
---------------

One sample beat carries subcarrier k of symbol s for both antennas. Beats of a
symbol arrive in subcarrier order from 0 to 287, and smp_tlast marks beat 287.
The symbol and slot number are taken from smp_tuser on the first beat of a
symbol. Each accepted beat goes through an 8-beat skid buffer and is written to
the two grid SRAMs of its parity. Grid writes have priority over every read,
so the sample port is never stalled by a reader. smp_tready is low only while
the core is in reset or the skid buffer is full. The buffer holds a beat of
symbols 1 to 12 while the RSSI records of the last symbol 12 are written,
which takes three cycles plus the record's exponent for each subchannel (about
370 cycles for 24 one-RB subchannels). The port therefore stalls when such a
symbol follows symbol 12 directly. In slot order, symbols 13 and 0 leave that
time.

For every symbol position s the grid keeps a state: the slot number that last
wrote it, a complete flag set by its smp_tlast and a valid flag. The first
beat of a symbol sets the slot number and clears complete. A symbol becomes
invalid when:

* its beat count at smp_tlast is not 288, or beat 288 arrives without
  smp_tlast (later beats up to smp_tlast are discarded),
* its symbol number is 14 or more (its beats up to smp_tlast are discarded),
* it is the symbol in progress at a core reset. After a core reset every
  position is invalid, and the ingest discards beats up to and including the
  first smp_tlast, because the beat count within that symbol is lost. That
  discarded symbol counts as one symbol error, made after the reset.

Each invalid symbol adds one to the counter SYMBOL_ERRORS.

Readers request one half-pair: a parity q and a word address. A grant reads
both antennas' SRAMs of that parity, and the two words arrive one cycle later.
The ingest writes one parity in a cycle, so the other parity is free for a
read in every cycle, and a pair is read in two cycles whatever the sample
rate. When several readers request the same parity, the grid loader wins, then
the estimator, then the PSFCH detector. A read in the cycle after the write of
the same word returns the new word.

Jobs and control
----------------

A decode result accepted on the decode port (interface specification) becomes
a PSSCH job. When PSCCH_ENABLE is set, the completion of symbol PSCCH_SYMBOLS
of a slot (its smp_tlast) creates one PSCCH job for that slot, which covers
the PSCCH candidates of all NUM_SUBCH subchannels. A symbol PSCCH_SYMBOLS that
ends invalid (short or long) creates no PSCCH job. Jobs wait in a four-entry
queue and run one at a time in arrival order. dec_ready is low while three or
more jobs wait, so that a PSCCH job always finds room, while the core is in
reset, and from a core reset until the core has taken its first configuration.
The started job is not one of the waiting jobs, also while it waits for its
symbols. The PSCCH job enters the queue in the same cycle as a decode result
taken three cycles after the smp_tlast beat of symbol PSCCH_SYMBOLS, and ahead
of it, so a result taken up to two cycles after that beat runs first. While
the skid buffer holds beats, the PSCCH job enters later. A PSCCH job that
finds the queue full is dropped and counted. Up to three drops can meet in one
cycle (a rejected decode result, a PSCCH job that finds the queue full and a
job drop). They are counted one a cycle, and dec_ready stays low while any of
them waits to be counted.

A decode result is rejected, counted in DROPPED_JOBS and produces no LLRs when
the DMRS count field is 3, the subchannel count is zero, or the allocation
reaches past subchannel NUM_SUBCH - 1.

A job reads symbol s of slot n from the grid. Before each read of a symbol the
job checks the symbol's state:

* valid, complete and holding slot n: the read goes ahead,
* valid and holding slot n - 1 (modulo 64), or holding slot n and not yet
  complete: the job waits,
* otherwise (invalid, or holding any other slot): the job is dropped.

A dropped job adds one to DROPPED_JOBS. If the equalizer has produced no LLR
of the job, the job sends nothing. Otherwise the packet in progress is
completed at full length with zero LLRs, the error bit of llr_tuser set on
every beat from the first one that holds a zero-filled LLR, and llr_tlast on
the last. Packets of the job that have not started are not sent. Which beat is
the first zero-filled one depends on timing.

The FFT overwrites symbol s of slot n with symbol s of slot n + 1 about one
slot later, so a job checks a symbol again during its reads. The estimator
reads the DMRS symbols (the PSCCH symbols for a PSCCH job) while it
estimates, for at most 1,200 cycles, and it checks their states in every
cycle of those reads. A symbol that is no longer valid, complete and of slot n in
that time drops the job, also when it holds slot n again. The grid loader
checks each data symbol before it reads each pair of it.

Without contention, a job completes when its decode result is accepted at
least 5,000 cycles (8,200 at NUM_CMAC = 1) before the first beat of symbol 1
of slot n + 1, because estimation takes at most 1,200 cycles and one data
symbol at most 7,000 / NUM_CMAC.

The core takes a new configuration (section Configuration and crossings)
only while no job runs or waits in the queue, so a queued decode result runs
under the configuration that it was checked against. A decode result taken in
the cycle of the take is checked in the next cycle, against the new
configuration, and runs under it.

Estimator
---------

DMRS sequence
~~~~~~~~~~~~~

The DMRS of symbol l in slot n uses the length-31 Gold sequence c(i) of the NR
physical layer, with Nc = 1600, x1 started at 1 and x2 started at

    c_init = (2^17 x (14 n + l + 1) x (2 N_ID + 1) + 2 N_ID) mod 2^31

where N_ID is the decode result's N_ID for the PSSCH and PSCCH_ID for the
PSCCH. The DMRS value of sequence index m is the unnormalized QPSK point
s(m) = (1 - 2 c(2m)) + j (1 - 2 c(2m + 1)). Descrambling multiplies a sample
y by conj(s), which needs only additions:

    z = y conj(s) = (yI sI + yQ sQ) + j (yQ sI - yI sQ)

The hardware reaches the state of index m by a jump-ahead of 1600 + 2m steps
from c_init, computed as GF(2) matrix products, and then steps the registers
two bits a subcarrier group.

PSSCH estimate
~~~~~~~~~~~~~~

PSSCH DMRS occupies the even subcarriers of a DMRS symbol, in CDM group 0.
Subcarrier 2p carries sequence index p. Layers 0 and 1 share each pair of DMRS
resource elements at subcarriers 4g and 4g + 2 with the cover codes (+1, +1)
and (+1, -1). For each antenna r and each group g of the allocation, with
z0 and z1 the descrambled samples of subcarriers 4g and 4g + 2:

    e(r,0) = R(z0 + z1, 2)
    e(r,1) = R(z0 - z1, 2)

R(x, s) is round half up, floor((x + 2^(s-1)) / 2^s), applied to the real and
imaginary parts apart. With a transmitted DMRS of unit power, e is the channel
divided by the square root of 2. A single-layer job uses e(r,0) and writes
zero for h(r,1).

The group estimates e are saturated to 16 bits. Frequency interpolation
then gives pair 2g the estimate of group g, and pair 2g + 1 the value
R(e_g + e_(g+1), 1), or e_g at the top group of the allocation.

The first data symbol of a job is its lowest data symbol that carries PSSCH
data. It has none when the PSCCH covers the whole allocation. The estimator
starts at the first pair that carries PSSCH data in the first data symbol, works upward through the allocation pair group by
pair group and then wraps to the groups below. For each group it estimates
first the two DMRS symbols that the first data symbol uses (section Equalizer
program) and then the other DMRS symbols in ascending order. With three or
four DMRS symbols the first two groups are the exception: both are estimated
in the first data symbol's two DMRS symbols before either is estimated in
the others, so that the first two pairs are written as early as with two DMRS
symbols. It writes each pair to the estimate store and tells the equalizer
which pairs are done.

DMRS power for RSRP is

    S = sum of floor((zI^2 + zQ^2) / 2^8)

over both antennas and every DMRS resource element of the allocation in the
first DMRS symbol of the job. It is reported in an RSRP record when the
estimator has finished, even if the job is dropped later, when RSRP is
enabled. The squarer takes one value a cycle and buffers
four grid reads, and a read of the first DMRS symbol waits only while the
buffer could overflow, so the first two groups are read at full rate.

PSCCH estimate
~~~~~~~~~~~~~~

PSCCH DMRS occupies subcarriers 4g + 1 of the PSCCH resource blocks in every
PSCCH symbol, with sequence index g. The other three subcarriers of each group
carry PSCCH data. For each PSCCH symbol, antenna and group:

    e(r) = R(z, 1), saturated to 16 bits

Pair 2g takes e_g, and pair 2g + 1 takes R(e_g + e_(g+1), 1), or e_g at the
top group of the candidate. Each PSCCH symbol is estimated on its own, with no
time interpolation.

Equalizer core
--------------

Register file and units
~~~~~~~~~~~~~~~~~~~~~~~

Complex operands come only from the register file, 24 entries of 32 bits,
each one complex 16-bit value (real part in bits 15:0). A read takes one cycle
from a registered address to the consumer's operand register. Every write port
is driven from a register, and a read of an entry that a port writes in the
same cycle returns the new value. Real values use the real part and have a
zero imaginary part.

.. list-table::
   :header-rows: 1

   * - port
     - read
     - write
   * - CMAC n
     - operands a and b
     - result
   * - reciprocal
     - input
     - result
   * - demapper
     - equalized symbol, SINR
     -
   * - estimate loader
     -
     - H entries from the estimate store
   * - grid loader
     -
     - received samples y, or the estimate loader's second H entry of a cycle
       in the duo program

A CMAC starts one operation a cycle on 16-bit operands into a 40-bit complex
accumulator and writes a 16-bit result. Its result is registered 3 cycles
after the operand register. An operation either starts a new accumulation or
adds to the one in progress, and its product is one of a x b, a x conj(b),
a x k, where k is an immediate from the sequencer, or the immediate term
described for the Gram matrix. The narrowing of an accumulator A at shift s
is

    N(A, s) = sat16(R(A, s))          for s > 0
    N(A, s) = sat16(A x 2^(-s))       for s <= 0

with saturation to -32768 and 32767, on the real and imaginary parts apart.

The reciprocal unit takes a 16-bit input d and returns a mantissa r and a
shift n with 1/d = r x 2^(n - 29), after 5 cycles, one result a cycle:

1. If d <= 0, the result is r = 32767, n = 15.
2. Otherwise n is the left shift that brings x = d x 2^n into 2^14 to 2^15 - 1.
3. The seed is F(i) = floor(2^31 / (2^15 + 2^9 i + 2^8) + 1/2) for
   i = bits 13 to 8 of x, a 64-entry table (65028 at i = 0, 32897 at i = 63).
4. One Newton step: t = R(2^31 - x F, 15), then r = min(R(F t, 16), 32767).

Equalizer program
~~~~~~~~~~~~~~~~~

The sequencer runs one fixed program for each subcarrier pair of each data
symbol. PSSCH and PSCCH use the same program. For a single layer, and for the
PSCCH, the layer-1 channel entries are zero, and the program then gives the
single-layer MMSE result.

The inputs are the two DMRS estimates Ha and Hb (entries h(r,t)), the
time-interpolation weights wa and wb, the samples y0(r) and y1(r) of
subcarriers 2p and 2p + 1, and the noise variance, given by NV_MANT (15 bits)
and NV_SHIFT (4 bits) as sigma2 = NV_MANT x 2^NV_SHIFT. The noise variance is
referred to the estimates, so it is the noise variance of the samples divided
by 2, in LSB squared.

For a data symbol l the DMRS pair (a, b) is the first two DMRS symbols when l
lies before the first, the last two when l lies after the last, and otherwise
the two that enclose l. The weights are in Q3.12:

    wb = floor(4096 (l - a) / (b - a) + 1/2),  wa = 4096 - wb

For the PSCCH, a and b are both the PSCCH symbol being equalized, wa = 4096
and wb = 0.

In the steps below, a value with one subscript per antenna or layer is
computed for every index. H and the other complex values are 16-bit after
narrowing.

.. list-table::
   :header-rows: 1

   * - step
     - value
     - CMAC operations
     - reciprocals
   * - 1 time interpolation
     - H(r,t) = N(wa Ha(r,t) + wb Hb(r,t), 12)
     - 8
     -
   * - 2 Gram matrix with noise
     - G00 = N(abs(H00)^2 + abs(H10)^2 + sigma2, 17 - 2e),
       G11 = N(abs(H01)^2 + abs(H11)^2 + sigma2, 17 - 2e),
       G01 = N(conj(H00) H01 + conj(H10) H11, 17 - 2e)
     - 8
     -
   * - 3 determinant
     - det = N(F, sd) with F = G00 G11 - abs(G01)^2, then (rd, nd) = recip(det)
     - 2
     - 1
   * - 4 adj(G) H^H
     - A(0,r) = N(G11 conj(H(r,0)) - G01 conj(H(r,1)), 15 - e),
       A(1,r) = N(G00 conj(H(r,1)) - conj(G01) conj(H(r,0)), 15 - e)
     - 8
     -
   * - 5 scaling by the reciprocal
     - W(t,r) = N(rd A(t,r), 5 + sd - nd)
     - 4
     -
   * - 6 equalization
     - x(c,t) = N(W(t,0) yc(0) + W(t,1) yc(1), 14 - e), for subcarriers c = 0, 1
     - 8
     -
   * - 7 SINR
     - P0 = N(NV_MANT G11, 15), P1 = N(NV_MANT G00, 15),
       (rt, nt) = recip(Pt),
       Dt = N(det rt, 2e + 19 - sd - nt + NV_SHIFT)
     - 4
     - 2
   * - total
     -
     - 42
     - 3

Every accumulation is exact in 40 bits, so the order of its terms does not
matter. The pair exponent e follows the interpolated channel: with m the
largest magnitude of the 8 real and imaginary parts of H(r,t) (32768 for
-32768), e is the largest k from 0 to 7 with m x 2^k <= 32768 (7 when m is
zero). It keeps the Gram matrix of a weak transmitter at full precision, and
steps 4 and 6 remove it again, so the equalized symbol keeps its true scale.

The determinant is narrowed at its own shift sd, chosen from the accumulator:
sd = max(0, bitlength(F) - 15) for F > 0, so that det keeps 15 significant
bits however weak or ill-conditioned the channel is. F <= 0 gives det = 0. The
sequencer keeps sd with the pair, and steps 5 and 7 remove it. The weights W
keep two bits of headroom above the weight of a well-conditioned channel,
because an ill-conditioned Gram matrix raises them.

A single-layer job and the PSCCH run the same program with the layer-1
channel entries zero and with G11 replaced by the constant 16384. G11 cancels
in W(0,r) and D0, which then give the single-layer MMSE weights and SINR,
while the determinant keeps its precision. Without the constant, G11 would be
the narrowed noise variance alone, a few LSB at high SNR, and the determinant
would vanish.

Because the estimates are the channel divided by the square root of 2, the
equalized symbol x is the transmitted symbol times the square root of 2,
times the MMSE gain, in Q3.12.

Dt is D = det(G) / (sigma2 Gt't'), where t' is the other layer, in Q8.8. For
MMSE the post-equalization SINR of layer t is D - 1, and the equalized symbol
is the transmitted one scaled by (D - 1) / D, which the demapper takes out.

A pair whose F is zero or negative has a zero determinant. Its LLRs are all
zero, and it adds one to ZERO_DET_PAIRS once each time the program runs for
it. With a zero noise variance, a rank-1 two-layer channel gives a zero
determinant. A single-layer job with a zero noise variance has D0 at its
saturated value, so its LLRs saturate.

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

One pair's steps form a dependent chain of about 40 cycles, longer than its
21 cycles of CMAC issue at NUM_CMAC = 2, so the program overlaps two pairs
with an initiation interval of 22 cycles (43 at NUM_CMAC = 1, 14 at 3). The
first pair of a job, which starts with no other pair in flight, runs a second
program that reaches its first subcarrier's outputs of both layers sooner, and
the next pair joins the overlapped program 36 cycles after it. The first pair
of a one-layer job runs the duo program instead, with only the operations
that layer 0 needs, and the next pair joins it 5 cycles after its start when
its estimates and samples are fetched by then. The duo program writes each
pair's estimate entries two a cycle, the second through the grid loader's
write port, and modulo pairs may join it 38 cycles after its start.
The schedule, the register allocation within the 24 entries and the program
listing are generated by ``rtl/gen/eq_program.py`` and given in the equalizer
program listing. A pair starts only when its samples and estimates are in the
register file. The grid loader fetches the next pair's samples while the
current pair runs, so a grid write delays the loader and not the CMACs.

The limit for one full-band two-layer data symbol is 7,000 / NUM_CMAC cycles.

Demapper
--------

For each data resource element (subcarrier c of the pair that carries data)
and each layer t of the job, the demapper takes the equalized symbol
x = x(c,t) and Dt, and forms

    PI = R(Dt xI, 8),  PQ = R(Dt xQ, 8)
    Q = R(A_mod max(Dt - 256, 0), 8)

with the constellation unit A_mod of 4096 (QPSK), 1832 (16QAM), 894 (64QAM)
or 444 (256QAM). For M bits per dimension (1 for QPSK to 4 for 256QAM), and
for each of P = PI and P = PQ:

    t0 = P
    tk = 2^(M - k) Q - abs(t(k-1)),   k = 1 to M - 1

These are exact integers. Each LLR is sat6(R(tk, LLR_SHIFT)), saturated to
-32 to 31, with R(x, 0) = x. A positive LLR favours bit 0. The LLRs of one
resource element are emitted in the order tI0, tQ0, tI1, tQ1 and so on, which
is the bit order b0, b1, b2, ... of the NR modulation mapper.

A pair with a zero determinant gives zero LLRs. The PSCCH demodulation
reference resource element (subcarrier 4g + 1) gives none.

LLR order and packing
~~~~~~~~~~~~~~~~~~~~~

A PSSCH job's LLRs run over its data symbols in ascending order, within a
symbol over the data subcarriers in ascending order, and within a subcarrier
layer 0 then layer 1. A PSCCH job sends one packet for each candidate in
candidate order, over the PSCCH symbols in order and the data subcarriers of
the candidate in ascending order. LLRs are packed eight to a beat in order,
LLR j of a beat in bits 6j + 5 to 6j of llr_tdata. The last beat of a packet
is filled with zero LLRs and carries llr_tlast.

PSFCH detector
--------------

In a slot with PSFCH, when symbol 12 is complete, the detector examines every
resource block whose bit is set in PSFCH_RB. For RB b and antenna r it
descrambles the 12 samples y(n) of subcarriers 12b + n with the base sequence
s(n), taken from the phases

    phi = -3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3

as s = 1 + j for phi = 1, -1 + j for 3, 1 - j for -1 and -1 - j for -3, and
correlates against each cyclic shift cs from 0 to 11:

    C(r,cs) = R(sum over n of z(n) w((cs n) mod 12), 14)
    w(k) = round(16384 cos(2 pi k / 12)) - j round(16384 sin(2 pi k / 12))
    E(cs) = sum over r of (CI^2 + CQ^2)

The values of w are 16384, 14189, 8192 and 0 in magnitude. The strongest
shift (the lowest on a tie) is detected when its energy is at least
PSFCH_THRESHOLD x 2^20, and then a PSFCH record is written. Records follow in
ascending RB order.

Without contention, detection takes about 683 cycles for each RB examined
(about 16,400 for all 24). It uses the PSFCH_RB and PSFCH_THRESHOLD held when
its symbol 12 completes. The detector reads the grid without a state check and
starts only when idle, so symbol 12 must not be written again, nor the symbol
12 of another PSFCH slot complete, before detection ends. At the pace of a
slot neither can happen.

Sensing
-------

RSSI. Every beat written to the grid in symbols 1 to 12 adds
floor((I0^2 + Q0^2 + I1^2 + Q1^2) / 2^16) to the 32-bit sum of its subchannel.
The subchannel is floor(b / 12 / SUBCH_SIZE) for beat b of the symbol, under
the configuration that the core holds in the cycle of the grid write, so a
configuration taken inside a symbol applies from the next beat written.
Subcarriers outside the pool, and beats written while the core holds no
configuration, add nothing. The sums are cleared by the first
beat of symbol 1, and at the completion of symbol 12 one RSSI record for each
subchannel 0 to NUM_SUBCH - 1 is written, when RSSI is enabled.

RSRP. After the estimator has finished a PSSCH job, one RSRP record with the
job's source identity and the DMRS power S is written, when RSRP is enabled.

Records are written to the history ring, from which the record port sends them
in order. When the ring holds 256 unsent records, a new record is dropped and
adds one to DROPPED_RECORDS. Records of one kind leave in the order stated
above. The order between kinds follows their completion times and is free.

Configuration and crossings
---------------------------

The configuration bank lives in the cfg_clk domain and is written over the
register port. The core works from its own copy. The two domains exchange
only these signals, each through a two-stage synchronizer (``slrx_sync``):

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - use
   * - offer toggle
     - cfg to core
     - a new offered copy of the bank is held stable
   * - taken toggle
     - core to cfg
     - the core has copied the offered bank
   * - need level
     - core to cfg
     - the core holds no configuration since its reset
   * - status toggle
     - core to cfg
     - a held status word is ready
   * - status acknowledge toggle
     - cfg to core
     - the status word has been added to the counters
   * - core reset level
     - core to cfg
     - the core is in reset
   * - configuration reset level
     - cfg to core
     - the configuration domain is in reset

A register write sets a pending flag. When the flag is set, or the need level
is high, and no offer is outstanding (offer toggle equal to taken toggle), the
bank is copied into the offered registers, the offer toggle changes and the
flag clears. The offered registers then stay unchanged until the taken toggle
returns, and later writes wait for the next offer. The core copies the offered
registers when it sees a new offer toggle and no job is running, and then
returns the taken toggle. The offered registers are held data, qualified by
the synchronized offer toggle.

Status counts events in the core (dropped jobs, zero-determinant pairs,
symbol errors, dropped records) as 8-bit increments. When no status word is
outstanding and an increment is not zero, the core copies the increments into
a held status word, clears them and changes the status toggle. The
configuration side adds the held word to its 16-bit counters on the
synchronized toggle and returns the acknowledge toggle. Events in the meantime
merge into the next word, and an increment saturates at 255.

The offered registers have no reset. They change only when an offer is made,
so a reset of either domain can never change them while the core copies them.
The outcome of each case in which a reset or a write meets a transfer:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write, no offer outstanding
     - the bank changes at the acknowledge edge, the pending flag is set, and
       two cfg_clk cycles later the bank is copied into the offered registers
       and the offer toggle changes
   * - register write while an offer is outstanding
     - the bank changes at once, the pending flag stays set, and the next
       offer follows when the taken toggle returns
   * - offer arrives while a job runs
     - the core waits for core_idle, copies the offered registers in one
       cycle, pulses core_config_take and returns the taken toggle
   * - core reset, no offer outstanding
     - the copy clears, need rises and the taken toggle follows the offer
       toggle without a copy. The configuration side sees need and offers
       the whole bank, which the core copies once it is idle
   * - core reset while an offer is outstanding
     - the offer is treated as taken without a copy, and need brings a new
       offer of the whole bank. CONFIG_PENDING stays high until the core
       holds it
   * - core reset while a status word is outstanding
     - the held word and the status toggle are kept until the acknowledge
       returns, so the word is counted. Increments not yet held are lost
   * - configuration reset, no transfer outstanding
     - the bank, counters, offer and acknowledge toggles reset. The core
       keeps its copy, and its taken and status toggles go to 0 while it
       sees the reset level and for one cycle after
   * - configuration reset while an offer is outstanding
     - the core drops the offer and keeps its copy. The offered registers
       keep the old bank, because they change only with a new offer
   * - configuration reset while a status word is outstanding
     - the core drops the held word. The counters restart from zero, and
       increments made during the reset are held and sent after it
   * - both resets together
     - every toggle is 0, need is high, and the first offer after release
       carries the reset bank
   * - counter write and status word in one cycle
     - the counter becomes the word's increment

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - logic
   * - clk
     - clk
     - 1.0 ns
     - 10 ns
     - datapath, SRAMs, sample, decode, LLR and record ports
   * - cfg_clk
     - cfg_clk
     - 4.0 ns
     - 10 ns
     - register port, register bank

The two clocks are asynchronous. Each domain has its own active-low reset,
rst_n for clk and cfg_rst_n for cfg_clk. Each reset input passes through a
two-stage synchronizer (``slrx_reset_sync``) that synchronizes both its
assertion and its release, and the one registered reset drives the logic of
the domain and gates its ready and acknowledge outputs. Both therefore change
at a clock edge, and a neighbour that samples a ready output sees a clean
level. A transfer accepted at the edge where the synchronized reset asserts is
accepted before the logic is in reset, and the reset then clears it. From the
next edge on, no port of the domain accepts a transfer until the synchronized
reset is released. ASAP7 scan flip-flops have no asynchronous reset, so every
register uses the synchronized reset synchronously. A reset needs two edges of
its clock to take effect.

Each clock gate wrapper (``slrx_clock_gate``, an ICGx1 cell) opens its gate
while its domain's synchronized reset is asserted, so that gated registers see
reset edges, and while scan_en is high.

A core reset alone leaves the configuration domain running. The core loses its
configuration copy, its jobs and its status increments, marks every grid
symbol invalid and raises the need level, and the configuration side answers
with a new offer of the whole bank. Until the core has taken it, dec_ready is
low and no PSCCH job is created. The counters on the configuration side are
kept, and increments not yet sent are lost. A core reset also clears the RSSI
sums, and a beat adds to them only once the core has taken its configuration
again, so the RSSI records of the next symbol 12 count only the beats written
after that take.

A configuration reset alone leaves the core running. The bank and the
counters return to their reset values. The core sees the
configuration reset level, keeps its current configuration copy, and aligns
its taken and status toggles with the reset configuration side. It works from
that copy until software writes the bank again, so register reads return reset
values while the core still uses the old setting. Status increments made while
the configuration domain is in reset are kept in the core and sent once it is
out of reset.

Two modes are timed. In func, scan_en and scan_mode are 0. In shift, both are
1, the tester drives clk and cfg_clk at 100 MHz, every clock gate is open and
the reset synchronizers are bypassed, so each domain's reset follows its input
directly.

Scan
----

The block is fully scanned. The flow replaces every flip-flop with an SDFHx1
scan flip-flop and stitches 16 chains by location (scan_in[15:0],
scan_out[15:0]). Chain 15 holds the cfg_clk flip-flops, and chains 0 to 14
hold the clk flip-flops in balanced lengths. No chain ends on a synchronizer's
first stage. In the RTL, scan_out is tied low and scan_in is unused, and the
sign-off configuration lists both as inserted ports.

Turnaround
----------

The turnaround is measured from the cycle in which a decode result is accepted
to the cycle in which the first PSSCH LLR beat is valid, without contention:
the whole slot is in the grid, no sample arrives, the LLR port is ready and no
other job is queued. The first LLR belongs to the first pair that carries PSSCH
data in the first data symbol, which lies above the PSCCH. A beat holds eight
LLRs, so the first beat of a two-layer 64QAM job holds both layers of the first
subcarrier, and that of a 256QAM job layer 0 of the first subcarrier alone.
Two-layer QPSK and one-layer 16QAM and 64QAM need both subcarriers of the first
pair, and one-layer QPSK needs the first two pairs.

A two-layer job's first pair runs the solo program. For two-layer 64QAM the
path is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - decode fields registered, checked, job started
     - 2
   * - first grid reads with the Gold jump-ahead, descrambling, despreading,
       LS and interpolation of the first pair of both DMRS symbols, estimate
       written
     - 11
   * - estimate loaded, 8 H entries written, the first pair's own program up to
       both layers' equalized symbols and SINR of the first subcarrier
     - 40
   * - demapper, layer 0
     - 5
   * - demapper, layer 1, LLR packing and output register
     - 2
   * - total
     - 60

A one-layer job's first two pairs run the duo program. For one-layer QPSK the
path is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - decode fields registered, checked, job started
     - 2
   * - estimate of the first pair written, as above
     - 11
   * - duo program: the first pair's H entries written two a cycle, the
       second pair joining at row 5, after the estimator has written its
       estimate, and both pairs' layer 0 operations up to the demapper read
       of the second pair's subcarrier 1 at row 43
     - 44
   * - demapper, LLR packing and output register
     - 7
   * - total
     - 64

The bench run ``test=turnaround`` measures every format with two, three and
four DMRS symbols, with RSRP off and on, and with and without a PSCCH below
the allocation, and fails on a turnaround above 64 cycles. The DMRS count, the
sensing setting and the pool change no figure:

.. list-table::
   :header-rows: 1

   * - modulation
     - one layer (cycles)
     - two layers (cycles)
   * - QPSK
     - 64
     - 62
   * - 16QAM
     - 61
     - 60
   * - 64QAM
     - 61
     - 60
   * - 256QAM
     - 60
     - 59

One-layer QPSK meets the limit with no cycle to spare. The estimator writes
the odd second pair 4 cycles after the first pair, because it interpolates an
odd pair from its even neighbours, so the second pair cannot join the duo
program before row 5. With three or four DMRS symbols the first two groups
are read in the first data symbol's two DMRS symbols first, and the RSRP
squarer's buffer takes their reads at full rate, so neither delays that
write (section PSSCH estimate). From there its layer 0 operations, on the two CMACs
beside those of the first pair, read its last group at row 43. A grid write
or any other contention that delays the second pair past row 5 sends it to
the modulo program, 38 rows later.

Floorplan
---------

Macros take 19,517 um2. At RTL freeze the placed standard cells and taps took
13,883 um2, so cells, taps and macros need 33,400 um2. At 52% utilization,
counted as that area over the core, the core must hold 64,230 um2. With the
4:1 outline and a 2 um core inset, that gives a die of 129.2 x 516.9 um, and
the fourth full pass used 129.6 x 518.4 um (67,185 um2), the nearest 4:1
outline whose core edges fall on the site grid, with a core of 64,515 um2.
The clock tree, hold and repair buffers add to the cell area after
placement: the routed fourth pass held 34,231 um2 of cells, taps and macros,
53.06% of that core, 3,304 of its cells hold buffers that the 10 ps hold
uncertainty needs on direct register-to-register transfers. At 52% that
area needs a core of 65,830 um2, a die of 130.8 x 523.2 um (68,434 um2),
above the specification's die area band of 66,000 to 68,100 um2. From the
fifth pass the die is 130.41 x 521.64 um (68,027 um2), the largest 4:1
outline on the site and row grid inside the band (2,415 site widths by
1,932 row heights). ORFS snaps its core to (2.052, 2.160) to (128.358, 519.480) um,
65,341 um2, where the fourth pass's routed area is 52.39%.

The macros stand at the positions below, which ``flow/macros.tcl`` derives
from the core's south-west corner, the macro sizes and three channel widths
(11 um between the grid columns, 13.95 um for the estimator band, 5.58 um from
the west grid column to the history ring), so a change of outline moves no
macro by hand. The equalizer band east of the estimate SRAMs is 43.2 um wide,
and the ring SRAM stands against the north edge of the core.

.. list-table::
   :header-rows: 1

   * - macro
     - x (um)
     - y (um)
     - orientation
   * - G0, G1
     - 2.05 to 22.38
     - 2.16 to 168.76, 170.64 to 337.24
     - MY
   * - G2, G3
     - 33.37 to 53.70
     - 2.16 to 168.76, 170.64 to 337.24
     - R0
   * - E0 to E3
     - 67.66 to 84.38
     - 2.16 to 345.36, 84 um each with 2.4 um between
     - MY
   * - history ring
     - 27.97 to 36.33
     - 473.04 to 515.04
     - MY

The grid SRAMs stand in two columns of two, the west column mirrored so that
both columns' pins face the 11 um grid channel between them, which holds the
ingest and grid port logic. The sample bus crosses the west column on M5 to
M7. The estimator band lies east of the grid. The estimate SRAMs stand in one
column, mirrored so that their pins face the equalizer band. In that band the
loaders sit beside the estimate pins, the register file sits at mid-height
with the CMACs north and south of it and the reciprocal unit beside it, and
the demapper sits against the east edge by the LLR pins. The north region,
above y = 346 um, holds the configuration domain, control, the PSFCH detector
and the sensing unit with its ring SRAM. Macros keep a 2 um halo, and a
pin-side channel leaves room for about five hold buffers on each SRAM input.
The ASAP7 tap script puts a tap cell at both ends of every row segment, so the
narrow rows of the grid channel and the estimator band are tapped.

West and east pins use M4 and M6, north pins M5 and M7. The power grid has M1
and M2 follow-pin rails, M5 vertical and M6 horizontal straps (M5 also across
every SRAM to its M4 supply pins), M7 vertical straps, and M8 horizontal and
M9 vertical straps. Every via array joins two crossing straps, so no stack
draws a pad on M6 or M7 beyond the width rules of those layers. The M9 straps
are the block's supply pins. Signals use M1 to M7. The static
drop limit of 3% a rail is judged with the macro power figures of the
specification's limits (3 mW per 2048x39, 2 mW per 256x128 and 0.5 mW per
256x32 macro) added to the workload's power.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``5be8a30``. From there on an RTL change needs a
reason from a report, a review or a failing test. Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``core_idle`` in ``slrx_control.sv`` no longer holds off a
       configuration take in the cycle in which a decode result is taken; such
       a result is checked in the next cycle against the new configuration
       (section Jobs and control, interface specification, cases table)
     - the whole sign-off run of the second full pass: setup at SS, func mode,
       -68.7 ps on 62 endpoints, every one fed by ``dec_valid``, whose 500 ps
       input budget left about 380 ps at SS for a path through ``decode_fire``,
       ``core_idle``, the configuration take, ``can_start`` and ``start`` to
       the job register, the queue's clock gates and ``dec_ready_reg`` (run
       records of the second and third passes). Sizing on the routed wires
       and later capture clocks did not close it.
   * - ``slrx_estimator.sv`` checks the states of the symbols that it reads
       in every cycle of its reads and drops the job when one of them changes
       (section Jobs and control)
     - a failing test: a DMRS symbol that the FFT began to overwrite 1 to 7
       cycles after a one-layer QPSK decode result gave a whole packet of LLRs
       from the new samples, without the error bit and without a drop, since
       the states were checked only before the first read (drops run,
       overwrite sweep)
   * - ``slrx_ingest.sv`` finds each beat's subchannel from its RB index in
       the symbol under the configuration held at its grid write (section
       Sensing)
     - a failing test: a POOL write with another SUBCH_SIZE taken inside a
       symbol 1 to 12, or the first take after a core reset, moved the beats
       that followed it to the wrong RSSI sums, because an RB count made
       under the old configuration carried on (symbols run)
   * - the duo program for a one-layer job's first two pairs: a second
       estimate write through the grid loader's port, a second pair context
       (3-bit slot fields in the sequencer, CMACs and reciprocal unit), the
       estimate loader's fetch in the cycle of a release and the grid
       loader's check of a chained fetch in its idle cycle (section Schedule
       and throughput, equalizer program listing)
     - a failing test: one-layer QPSK took 108 cycles from the decode result
       to the first LLR beat against the limit of 64, since its second pair
       started 36 cycles after the first in the overlapped program
       (turnaround run)
   * - ``slrx_estimator.sv`` registers the estimate store's early and late
       write strobes beside ``e_valid`` from the stage before, so that the
       word gate's enable is an OR of three registers; the strobes are the
       same in every cycle, since ``is_pscch`` changes only in the flush of a
       job start and the one cycle after it, while no word is in the stage
     - the tenth pass's fix stage: setup at SS, -20.0 ps on the clock-gate
       check of the word gate, whose enable came from ``is_pscch`` through
       gates placed about 260 um apart, against a gate clock 267 ps earlier
       than the register's, with every cell on the path already SLVT (run
       record of the tenth pass)
   * - ``slrx_estimator.sv`` estimates the first two groups of a job with
       three or four DMRS symbols in the first data symbol's two DMRS symbols
       before the others, returning the Gold x1 state to the first group
       (``slrx_gold.sv``), and the DMRS power squarer buffers four reads in
       place of two, with the estimator counting the reads that it has not yet
       squared in place of a fixed five-cycle wait (section PSSCH estimate)
     - a failing test: one-layer QPSK took 110 cycles from the decode result
       to the first LLR beat with three or four DMRS symbols or with RSRP
       enabled, because the second pair's estimate was written after row 5,
       where the second pair joins the duo program (turnaround run)

The frozen RTL was placed on the 128 x 512 um outline by the first full pass
of the flow, which measured the areas below after placement repair.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells (102,575)
     - 13,564
   * - taps (10,947)
     - 319
   * - macros (9)
     - 19,517
   * - utilization of the 62,907 um2 core
     - 53.1%

At 52% of these areas the core must hold 64,232 um2, which a 4:1 die with a
2 um core inset gives at 129.2 x 516.9 um. The first full pass keeps 128 x
512 um. The clock tree, its hold buffers and the lockup latches add to the
cell area after placement, so the outline is set again from the routed
utilization once the first sign-off run is read.

The core clock is one tree from the east edge, with the SRAM clock pins hung
on the register tree. Its wires are estimated on M5 and M6. The flow reads the
SDC again after the tree is built, so that port budgets count from the mean
arrival at the port registers. LVT is the base threshold, and SLVT is used
only on paths that still miss after placement, at most 25% of cells.
