Lowland-SLRX interface specification
====================================

The block has four streaming ports on the core clock, a register port on the
configuration clock and the test ports. Every input is sampled and every
output is driven at the rising edge of its clock. Numbers and rules of the
algorithms are in the Lowland-SLRX specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - description
   * - clk
     - in
     - 1
     -
     - east
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - cfg_clk
     - in
     - 1
     -
     - north
     - configuration clock, 250 MHz
   * - cfg_rst_n
     - in
     - 1
     - async
     - north
     - configuration reset, active low
   * - smp_tdata
     - in
     - 64
     - clk
     - west
     - one subcarrier for both antennas
   * - smp_tvalid
     - in
     - 1
     - clk
     - west
     - beat valid
   * - smp_tlast
     - in
     - 1
     - clk
     - west
     - last subcarrier of a symbol
   * - smp_tuser
     - in
     - 10
     - clk
     - west
     - symbol and slot number
   * - smp_tready
     - out
     - 1
     - clk
     - west
     - beat accepted
   * - dec_data
     - in
     - 64
     - clk
     - east
     - decode result
   * - dec_valid
     - in
     - 1
     - clk
     - east
     - decode result valid
   * - dec_ready
     - out
     - 1
     - clk
     - east
     - decode result accepted
   * - llr_tdata
     - out
     - 48
     - clk
     - east
     - eight 6-bit LLRs
   * - llr_tvalid
     - out
     - 1
     - clk
     - east
     - beat valid
   * - llr_tlast
     - out
     - 1
     - clk
     - east
     - last beat of a packet
   * - llr_tuser
     - out
     - 8
     - clk
     - east
     - packet information
   * - llr_tready
     - in
     - 1
     - clk
     - east
     - beat accepted
   * - rec_tdata
     - out
     - 32
     - clk
     - north
     - sensing record
   * - rec_tvalid
     - out
     - 1
     - clk
     - north
     - record valid
   * - rec_tready
     - in
     - 1
     - clk
     - north
     - record accepted
   * - csr_req
     - in
     - 1
     - cfg_clk
     - north
     - register request
   * - csr_we
     - in
     - 1
     - cfg_clk
     - north
     - write when high, read when low
   * - csr_addr
     - in
     - 8
     - cfg_clk
     - north
     - register address
   * - csr_wdata
     - in
     - 32
     - cfg_clk
     - north
     - write data
   * - csr_ack
     - out
     - 1
     - cfg_clk
     - north
     - request done
   * - csr_rdata
     - out
     - 32
     - cfg_clk
     - north
     - read data
   * - scan_en
     - in
     - 1
     - both
     - north
     - scan shift enable, 0 in func
   * - scan_mode
     - in
     - 1
     - both
     - north
     - test mode, 0 in func
   * - scan_in
     - in
     - 16
     - both
     - north
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - both
     - north
     - scan chain outputs

Resets at the ports
-------------------

Each reset input is synchronized in its own domain, so its effect at the
ports follows clock edges. Counting the rising edges of the domain's clock
after the reset input falls, a transfer can still be accepted at the second
edge, and from the third edge on smp_tready, dec_ready and csr_ack are
low. llr_tvalid and rec_tvalid are low from the fourth edge, so a
beat presented before that may still be transferred at the third. After the
reset input rises, the third edge is the first at which a transfer can be
accepted: smp_tready is high and a register request is taken there.
dec_ready rises only when the core holds a configuration again, which takes
a configuration offer over the crossing and has no fixed bound in core
cycles. A core reset empties the history ring, so records not yet sent are
lost, and it cuts the LLR packet in progress without completing it.

Streaming transfers
-------------------

The sample, LLR and record ports are AXI4-Stream. A beat is transferred at a
rising edge of clk where both valid and ready are high. A source may raise
valid at any time and must hold the beat until it is transferred. The block's
ready outputs come from registers and are low while the core is in reset.

Samples
~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - smp_tdata
     - 15:0
     - antenna 0, I
   * - smp_tdata
     - 31:16
     - antenna 0, Q
   * - smp_tdata
     - 47:32
     - antenna 1, I
   * - smp_tdata
     - 63:48
     - antenna 1, Q
   * - smp_tuser
     - 3:0
     - symbol number, 0 to 13
   * - smp_tuser
     - 9:4
     - slot number, 0 to 63

Each symbol is 288 beats, subcarrier 0 first, with smp_tlast on the last.
smp_tuser is read on the first beat of a symbol. Samples are signed 16-bit.
The rules for short, long and misnumbered symbols, and for the symbol in
progress at a core reset, are in the specification, section Ingest and grid.

Decode results
~~~~~~~~~~~~~~

A decode result is transferred at a rising edge of clk where dec_valid and
dec_ready are both high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - SLOT
     - slot number of the PSSCH
   * - 10:6
     - START_SUBCH
     - first subchannel of the allocation
   * - 15:11
     - NUM_SUBCH
     - subchannels in the allocation, 1 or more
   * - 16
     - LAYERS
     - 0 for one layer, 1 for two
   * - 18:17
     - MODULATION
     - 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   * - 20:19
     - DMRS
     - DMRS count minus 2 (0, 1 or 2; 3 is rejected)
   * - 36:21
     - N_ID
     - DMRS scrambling identity
   * - 44:37
     - SOURCE
     - transmitter identity for the RSRP record
   * - 48:45
     - TAG
     - copied to llr_tuser of the job's packet
   * - 63:49
     -
     - reserved, ignored

A result whose allocation reaches past the resource pool, whose NUM_SUBCH is
zero or whose DMRS field is 3 is accepted, counted in DROPPED_JOBS and
produces no packet.

LLRs
~~~~

LLR j of a beat is in llr_tdata bits 6j + 5 to 6j, signed. A packet is one
PSSCH job or one PSCCH candidate, and llr_tlast marks its last beat.

.. list-table::
   :header-rows: 1

   * - llr_tuser bits
     - meaning
   * - 0
     - first beat of a packet
   * - 1
     - 0 for PSSCH, 1 for PSCCH
   * - 2
     - error, the job was dropped and this beat holds zero-filled LLRs (the
       first such beat may start with LLRs of the job)
   * - 3
     - zero
   * - 7:4
     - TAG of the decode result (PSSCH) or candidate index modulo 16 (PSCCH)

While llr_tready is low the equalizer stops issuing pairs once the output
buffer cannot take their LLRs, so back-pressure never loses an LLR. A long
stall can still make a job drop when the FFT overwrites a symbol that it has
not read (specification, section Jobs and control).

Sensing records
~~~~~~~~~~~~~~~

Bits 31:28 give the kind of record.

.. list-table::
   :header-rows: 1

   * - kind
     - bits 27:0
   * - 1 RSRP
     - 27:20 SOURCE, 19:15 exponent x, 14:0 mantissa, S = mantissa x 2^x
   * - 2 RSSI
     - 27:22 slot, 21:17 subchannel, 16:12 exponent x, 11:0 mantissa
   * - 3 PSFCH
     - 27:22 slot, 21:17 RB, 16:13 cyclic shift, 12:7 exponent x, 6:0 mantissa

A value V with a mantissa of w bits has x = max(0, bitlength(V) - w) and
mantissa = floor(V / 2^x). The RSRP value is S of the specification, section
Estimator, the RSSI value the subchannel's sum, and the PSFCH value the
detected shift's energy E.

While rec_tready is low, records collect in the history ring. With 256 unsent
records in the ring, a new record is dropped and counted in DROPPED_RECORDS,
and the unsent ones are kept.

Register port
-------------

A request is taken at a rising edge of cfg_clk where csr_req is high and
csr_ack is low. csr_ack is high for exactly the next cycle, and for a read
csr_rdata holds the register's value in that cycle. csr_rdata is zero when
csr_ack is low. The master holds csr_we, csr_addr and csr_wdata from the
request until the acknowledge, and may keep csr_req high to issue the next
request in the cycle after csr_ack, so a request takes two cycles. A write
takes effect at the acknowledge edge. csr_ack is low while the configuration
domain is in reset, so csr_rdata is zero then as well. In shift mode the
configuration reset synchronizer is bypassed, so both follow cfg_rst_n
without a clock edge and are zero whenever cfg_rst_n is low. Reads of
unlisted addresses return zero, and writes to them and to read-only
registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ID
     - read
     - 31:0 0x534C5258
   * - 0x01
     - POOL
     - read, write
     - 4:0 SUBCH_SIZE (RBs), 9:5 NUM_SUBCH, 14:10 PSCCH_RBS,
       16 PSCCH_SYMBOLS (0 for 2, 1 for 3), 17 PSCCH_ENABLE
   * - 0x02
     - PSCCH_ID
     - read, write
     - 15:0 N_ID of the PSCCH DMRS
   * - 0x03
     - NOISE_VAR
     - read, write
     - 14:0 NV_MANT, 19:16 NV_SHIFT
   * - 0x04
     - LLR_SCALE
     - read, write
     - 3:0 LLR_SHIFT
   * - 0x05
     - PSFCH_CONFIG
     - read, write
     - 1:0 PERIOD (0 none, 1 every slot, 2 every second slot, 3 every
       fourth slot), 31:16 PSFCH_THRESHOLD
   * - 0x06
     - PSFCH_RB
     - read, write
     - 23:0 one bit for each RB
   * - 0x07
     - SENSING
     - read, write
     - 0 RSSI_ENABLE, 1 RSRP_ENABLE
   * - 0x10
     - DROPPED_JOBS
     - read, write clears
     - 15:0
   * - 0x11
     - ZERO_DET_PAIRS
     - read, write clears
     - 15:0
   * - 0x12
     - SYMBOL_ERRORS
     - read, write clears
     - 15:0
   * - 0x13
     - DROPPED_RECORDS
     - read, write clears
     - 15:0
   * - 0x14
     - STATUS
     - read
     - 0 CONFIG_PENDING, 1 CORE_IN_RESET

Every read-write register and every counter resets to zero. Unused bits read
as zero. A pool with SUBCH_SIZE 0, with NUM_SUBCH x SUBCH_SIZE above 24, with
PSCCH_RBS above SUBCH_SIZE, or with PSCCH_RBS 0 while PSCCH_ENABLE is set, is
not supported. CONFIG_PENDING is high from a write until the core has taken an
offer that contains it. CORE_IN_RESET is the synchronized core reset.

Counters wrap at 16 bits. A counter's next value is zero when it is written
and its value otherwise, plus the increment that arrives in that cycle, so an
increment that meets a write is kept.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - grid write and a read of the same SRAM in one cycle
     - the write is done, the read waits for the next cycle in which its
       parity is free
   * - grid read of a word written in the previous cycle
     - the new word
   * - two readers on one grid parity
     - grid loader, then estimator, then PSFCH detector
   * - estimate store write and loader read of one SRAM in one cycle
     - the estimator's write is done, the loader waits
   * - register write while an offer is outstanding
     - the bank and register reads change at once, the core gets the value
       with the next offer
   * - register write while the core runs a job
     - the core takes the new configuration after the job
   * - decode result taken in the cycle in which the core takes a new
       configuration
     - the result is checked, queued and run under the new configuration
   * - decode results in consecutive cycles while an offer waits
     - the core checks each result in the cycle after it is taken and takes
       no offer in that cycle, so the offer waits for the first cycle
       without a check, however long the results keep coming
   * - counter write and a status increment in one cycle
     - the counter becomes the increment
   * - record port stalled while the ring fills
     - new records are dropped and counted, unsent ones kept
   * - decode result for a slot whose symbols are overwritten before use
     - the job is dropped and counted, with a completed packet if it had
       sent a beat
   * - two jobs dropped in consecutive cycles
     - DROPPED_JOBS counts both
   * - decode result while three jobs wait
     - dec_ready is low, the result waits at the port
   * - PSCCH job of a slot and a decode result taken close to the smp_tlast
       beat of symbol PSCCH_SYMBOLS
     - a result taken up to two cycles after that beat runs before the PSCCH
       job, and one taken three cycles after it runs behind the PSCCH job.
       While the skid buffer holds beats, the PSCCH job enters the queue later
   * - core reset
     - queued jobs, the packet in progress and unsent LLR beats are lost,
       llr_tvalid falls with the reset, and no packet is completed
