Fourth pass: the changed RTL, from synthesis to the clock tree
==============================================================

This pass starts the next full pass on the RTL with the change of the
specification's freeze section (commit ``61420fd``: ``core_idle`` no longer
waits for a decode result taken in the same cycle), with the flow of this
record's commit, 8 threads, ``make flow-cts``. It ran from synthesis to the
clock tree stage in 37 minutes. Routing has not run, so it has no routed
database, views or sign-off yet. The outline, pins,
macros and grid are the second pass's.

New ahead of routing
--------------------

Two repairs of the ECO stage now also run after the tree
(``flow/post_cts.tcl``):

- The pins of every clock net with a register or clock gate pin over 50 ps at
  the slow corner (placement estimate) are grouped under BUFx12 buffers of
  their own, groups at most 30 um wide and tall (``flow/clock_groups.tcl``,
  shared with the ECO stage). In the second pass the leaf nets of the ingest
  skid gates ran up to 150 um, and their far pins saw 170 ps at TT after
  routing::

      cts_clock: clock net clknet_3_0_0_u_ingest.g_skid\[6\].entry_clock, 17 pins in 3 groups, each with its own buffer
      cts_clock: 143 clock buffers inserted on 58 nets

- Slew and load repair with ``scan_mode`` free, so that the reset bypass
  select, constant in the flow mode, is buffered before routing::

      [INFO RSZ-0034] Found 17 slew violations.
      [INFO RSZ-0036] Found 1 capacitance violations.
      [INFO RSZ-0038] Inserted 39 buffers in 17 nets.

Placement
---------

The placement scripts did not change, and the unit picture of the placed
database (``runs/place_units_04.png``, ``make flow-unit-image``) shows the
second pass's arrangement: the grid SRAM columns in the south-west hold
almost no logic beside them, ``u_control`` is centred at x = 73, y = 423 um,
and the LLR port stands at y 458 to 494 um, about 200 um north of its pins.

Clock tree
----------

Synthesis gave 101,799 cells (31,680 um2), against 102,159 for the frozen
RTL. After the tree, setup repair started from 145 endpoints short (361 in
the second pass) and ended at -14.5 ps on 6 endpoints, the worst the
ingest's write gate enable; hold repair added 2,969 buffers (2,467 in the
second pass), and after legalization::

    worst slack max -11.7
    worst slack min 4.6
    tns max -30.1

against -75.9 ps, +4.7 ps and -2.29 ns at the same point of the second pass.
The ``dec_valid`` paths no longer stand among the worst endpoints. These are
placement estimates with both corners in one session; the route stage, the
ECO stage, the final stage, the views and sign-off have not run on this pass.

Next
----

Route the clock tree database (about 3 h 20 min with global routing), run
the ECO stage for what routing leaves (its pin access check has not run on
this block yet), then the final stage, the views and
``make signoff SIGNOFF_ARGS=--record``. The build folder of this pass holds
the databases from synthesis to the clock tree.
