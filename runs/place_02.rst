Placement on the 128 x 512 um outline
=====================================

This is the CI run of commit ``bd30480`` (``bash .ci/run`` in a fresh clone,
``make -j 2 ci`` with 6 sign-off threads and 8 flow threads), which took 27.5
minutes in all. The die grew to 128 x 512 um after the first placement
(``place_01.rst``), the ring SRAM moved to the top of the north region and
the east pins to mid-height of the new outline.

The floorplan check on the legalized global placement reported::

    pass utilization: 52.0% (cells 13172 um2, macros 19517 um2, core 62907 um2)
    pass halo: no row or cell within 2.0 um of a macro (106982 placed cells)
    pass scan: 11881 flip-flops on 16 chains, core chains of 771 or 772
    floorplan check: build/flow/global.odb holds to the plan

Placement repair at SS started from 410 violating endpoints with a worst
slack of -77 ps, led by the LLR port's output buffer, the decode-port logic
and the estimator's second descrambler, and ended with::

    final |       4 |     129 |        6 |      1 |     9 |    +0.0% |    0.083 |    -7800.0 |        0.0 |      0 | u_control.dec_ready_reg$_SDFF_PP0_/D
    worst slack max 0.0
    tns max 0.0

These figures use placement parasitics, the flow-mode SDC (5% OCV derates,
30 ps setup uncertainty, port budgets at the mode's clock) and ideal clocks.
The wider outline removed most of the first placement's -243 ps. A run of
the first placement's RTL on this outline, with the earlier pin and ring
positions, gave -79 ps, before the PSFCH, decode-port and demapper stages
were added. Hold, the clock tree and
routing have not run.

``signoff run --early`` on ``build/flow/place.odb`` passed lock, placement
(taps), sdc, constrained and exceptions (SIGNOFF PARTIAL).

.. list-table::
   :header-rows: 1

   * - figure
     - first placement, 116 x 464 um
     - this run, 128 x 512 um
   * - utilization
     - 63.2%
     - 52.0%
   * - worst setup slack after repair
     - -243 ps
     - 0 ps
   * - TNS after repair
     - -25.4 ns
     - 0
   * - placed cells
     - 101,769
     - 106,982
