Lowland-SLRX design review
==========================

The plan was reviewed against the requirements by reviewers who had no part in
it, working concrete cases for ordinary operation, for limits, errors and mode
changes, and for budgets. A second reading of the plan added cases D1 to D5.
Each row gives the failing case, its severity, the fix taken into the
specification and the bench run or flow run that covers it. Bench runs are
named by their plusargs (for example ``test=weak``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - PSCCH estimates of one pair a word overflow words 144 to 255 for a
       20-RB PSCCH (120 pairs) or two 12-RB candidates (144 pairs)
     - serious
     - two single-layer pairs share a word (up to 224 pairs), the estimator
       holds the even pair and writes both
     - ``test=pscch``
   * - R2
     - with a fixed narrowing shift, a transmitter 26 dB weaker narrows to a
       zero determinant, and the reciprocal's shift was never applied
     - serious
     - per-pair exponent e from the interpolated channel, shifts 17 - 2e,
       15 - e and 16 - e, reciprocal shift in the scaling step, zero
       determinant gives zero LLRs and is counted
     - ``test=weak``
   * - R3
     - with a 12-RB, 3-symbol PSCCH at the bottom of the allocation, a sweep
       from pair 0 reaches the first PSSCH pair after about 325 cycles
     - serious
     - the estimator starts at the first PSSCH pair of the first data symbol,
       takes its two DMRS symbols first and wraps
     - ``test=turnaround`` (turnaround_cycles, limit 64)
   * - R4
     - one pair's 26-cycle chain run pair after pair gives 3,744 cycles a
       symbol, over 3,500
     - serious
     - two pairs overlap with an initiation interval of at most 22 cycles at
       NUM_CMAC = 2, scalars are immediates, the grid loader prefetches
     - ``test=workload`` (symbol_cycles, limit 7,000 / NUM_CMAC)
   * - R5
     - a core reset after an even number of writes sees no toggle edge and
       runs with noise variance 0, and a configuration reset in mid-job loads
       a reset bank halfway through a slot
     - serious
     - the core raises a need level after its reset and gets a new offer, a
       configuration reset reaches the core as a level and the core keeps its
       copy, offers are taken only between jobs
     - ``test=core_reset``, ``test=cfg_reset``
   * - R6
     - two drops in consecutive cycles make a 1 ns toggle pulse that the
       4 ns clock misses, and a held word can be torn
     - serious
     - status crosses as a held word with a toggle and a returned
       acknowledge, later events merge into the next word
     - ``test=drops``
   * - R7
     - a gated unit whose enable resets to 0 never sees its reset edge
     - serious
     - every clock gate opens while its domain's synchronized reset is
       asserted
     - every run (outputs checked from the first cycle after reset); the
       four-state reset simulation is planned with scan insertion
   * - R8
     - rst_n falling just before a beat's edge loses that beat while the FFT
       counts it, and the rest of the symbol lands at wrong pairs
     - serious
     - ready outputs follow the synchronized reset, the ingest discards up to
       the first smp_tlast and marks the symbol invalid, jobs that need it
       are dropped and counted
     - ``test=core_reset``
   * - R9
     - a sky130 row rule would have emptied the 11 um grid channel and the
       14 um estimator band, and two macro coordinates were wrong
     - serious
     - the ASAP7 tap rule (a tap at both ends of every row segment), macro
       coordinates from the LEF sizes, north region from y = 346 um
     - CI floorplan check and the tap rule of ``signoff run --early``
   * - R10
     - the per-pair program has 42 operations, not 38
     - minor
     - the operation table counts 42 operations and 3 reciprocals
     - ``test=workload``
   * - R11
     - the turnaround table used two loader ports
     - minor
     - one loader port, 8 cycles for 8 entries, 48 cycles in total
     - ``test=turnaround``
   * - R12
     - utilization left out about 350 um2 of tap cells
     - minor
     - the core is sized from macros, cells, taps and hold buffers
     - CI floorplan check (utilization)
   * - D1
     - the core samples the bank while a second write changes it and stores
       a value that was never written
     - serious
     - the offered copy is frozen from its toggle until the core returns the
       taken toggle, later writes wait for the next offer
     - ``test=cfg_reset`` (writes during a job), and the qualified-data
       rule of the sign-off crossings check, which the first full pass's
       sign-off run passed for every bit of the offered bank
   * - D2
     - a sample burst writes alternate parities for 288 cycles, so a read of
       all four grid SRAMs in one cycle never finds them free
     - serious
     - readers request half-pairs, one parity at a time, and the free parity
       alternates every cycle
     - ``test=workload`` (ingest during equalization)
   * - D3
     - the SINR det / (sigma2 G) is one too high and the MMSE gain stays in
       the equalized symbol, so a 256QAM outer point decides wrongly
     - serious
     - the demapper forms its metrics from D times the equalized symbol and
       (D - 1) times the constellation unit
     - ``test=formats``, and the decision check of the reference model
   * - D4
     - a job dropped after its first LLRs leaves a packet without its end
     - serious
     - the packet in progress is completed at full length with zero LLRs,
       the error bit of llr_tuser and llr_tlast
     - ``test=drops``
   * - D5
     - a ready output gated by an asynchronously asserted reset falls in the
       middle of a neighbour's cycle
     - serious
     - each reset's assertion is synchronized as well as its release, and
       the one registered reset drives the logic and the ready gating
     - ``test=core_reset`` (ready outputs change only at clock edges) and
       the port budgets of the timing sign-off
