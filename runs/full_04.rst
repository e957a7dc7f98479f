Fourth pass: the changed RTL, from synthesis to sign-off
========================================================

This pass is the first full pass on the RTL with the change of the
specification's freeze section (commit ``61420fd``: ``core_idle`` no longer
waits for a decode result taken in the same cycle), with 8 threads. It ran
from synthesis to the clock tree with ``make flow-cts`` at commit
``784dc0e`` (37 minutes), was routed with ``make flow-route`` at commit
``1887688`` (3 h 26 min), and went through the final stage, the views, the
whole ``signoff run signoff/slrx.toml --record`` and the project's own checks
with ``make signoff FLOW_ECO=0 SIGNOFF_ARGS=--record`` at commit
``e3b46e1``. The ECO stage was skipped (``FLOW_ECO=0``), because its
detailed route and the sign-off did not fit one working period together. The
outline, pins, macros and grid are the second pass's.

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

Global route
------------

Routing ran on the clock tree database with ``make flow-route
FLOW_THREADS=8`` at commit ``1887688`` (its route settings are those of
``784dc0e``). Global routing left no overflow, with 19.6% of the derated
resources in use (19.5% in the second pass). The repair that follows it
added 12 slew buffers on 6 nets, took setup from -27.7 ps on 37 endpoints
(all in the CMAC accumulators) to +0.5 ps by resizing 22 cells, and
added 335 hold buffers (463 in the second pass)::

    [INFO RSZ-0094] Found 37 endpoints with setup violations.
    [INFO RSZ-0051] Resized 22 instances: 6 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0046] Found 348 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 335 hold buffers.

These figures use global-route parasitics with both corners in one
session. The block then held 109,225 cells. Pin access took 10 min 27 s of
the stage.

Detailed route
--------------

The detailed router's first two iterations behaved as in the second pass::

    [INFO DRT-0199]   Number of violations = 21620.
    [INFO DRT-0267] cpu time = 06:38:28, elapsed time = 00:53:42, memory = 34327.02 (MB), peak = 36944.35 (MB)
    [INFO DRT-0199]   Number of violations = 2672.
    [INFO DRT-0267] cpu time = 08:43:20, elapsed time = 01:10:04, memory = 35672.49 (MB), peak = 38298.84 (MB)

Of the first iteration's violations, 7,917 are end-of-line keep-outs on M2 and
3,389 rechecks on M2, at the cells' pins, as before. The second iteration
takes longer than the first, because it repairs those 21,620 markers with
every net in its windows ripped up.

The last three iterations took 47 minutes::

    [INFO DRT-0199]   Number of violations = 1495.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:25:08, elapsed time = 02:50:48, memory = 35124.57 (MB), peak = 38298.84 (MB)

Detailed routing took 2 h 51 min with a 38.3 GB peak, as in the second pass.
The routing time is still open. Each iteration sweeps the whole die, and the
second one has to repair the first one's 21,620 markers. The power grid's M1 to M2
connection draws about 4.4 million V1 cuts (the region query's count), which
every window loads. Two fixes have not been tried: fewer cuts on the
followpins, and routability-driven global placement to relieve the pins of
the crowded north half. Either one needs the flow rerun from the floorplan or
the placement.

Sign-off
--------

The whole run took 60 minutes and ended::

    SIGNOFF FAIL slrx (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence, gate-level simulation, LVS, DRC, routing, IR drop and the
function checks passed on the changed RTL. Its misses::

    fail slew/func/SS: 29 pins over; worst place7386/A 0.3645 ns (at most 0.32), _107359_/Y 0.3569 ns (at most 0.32)
    fail setup/func/SS: -0.010291 ns (at least 0), u_eq_core.g_cmac[1].u_cmac.a_im[8]$_SDFF_PP0_/QN to u_eq_core.g_cmac[1].u_cmac.re_sum[18]$_SDFF_PP0_/D; 4 of 25243 endpoints miss, by 0.03065 ns in all
    fail hold/func/SS: -0.023645 ns (at least 0), scan_in[0] to u_config.u_core.core_config[28]$_SDFFE_PP0P_/SI; 2 of 25236 endpoints miss, by 0.02708 ns in all
    fail hold/func/FF: -0.025102 ns (at least 0), u_ingest.input_data[63]$_DFF_P_/QN to u_ingest.g_skid[7].stored[83]$_DFF_P_/D; 151 of 25236 endpoints miss, by 0.6128 ns in all
    fail port_skew/func/SS/clk: 0.065308 ns (at most 0.05), u_ingest.input_user[3]$_DFF_P_/CLK at 0.5436, mean 0.4782; 7 of 342 port registers over
    fail slew/func/TT: 62.629 ps (at most 60), u_estimator.store_data[8]$_DFF_P_/CLK; 2 of 12426 pins over
    fail pending/capacitance/*: nothing fails under the pending row slrx:electrical:capacitance/*: remove the row

The setup miss of the second pass is gone with the RTL change. No
``dec_valid`` path is among the misses, and the worst path is now a CMAC
accumulator at -10.3 ps, which the repair after global routing had estimated
at +0.5 ps. The reset bypass select no longer overloads its NAND2x1, and its
capacitance row has been removed from ``signoff/pending``. Clock pin slew
fell from 170 ps on 345 pins to 62.6 ps on 2. The slew misses left are small
overshoots on routed wires.

Hold at FF is unchanged: the same 151 ingest skid endpoints miss by up to
25.1 ps, although the repair after global routing met them with its 5 ps
margin on estimated wires. The scan input scan_in[0] misses hold at SS and
TT on two configuration registers. Port skew grew to 65.3 ps on seven
ingest port registers. The clock grouping moved the ingest registers'
clock arrival, and no step of the flow balances port registers against each
other. These misses are what the ECO stage was built for (hold at both corners
on extracted wires, slew and setup repair), and it has not run on this pass.

.. list-table::
   :header-rows: 1

   * - class
     - second pass
     - fourth pass
   * - setup, func, SS (WNS, TNS, endpoints)
     - -68.7 ps, -1.73 ns, 62
     - -10.3 ps, -0.03 ns, 4
   * - hold, func, SS / TT / FF
     - -3.4 / -4.7 / -22.4 ps, 151 at FF
     - -23.6 / -11.3 / -25.1 ps, 151 at FF
   * - slew, SS
     - 75 pins, worst 2.067 ns
     - 29 pins, worst 364.5 ps
   * - capacitance
     - one net at 119 fF
     - pass
   * - clock pin slew, TT
     - 170 ps, 345 pins
     - 62.6 ps, 2 pins
   * - port-register skew, SS
     - 51.4 ps, one register
     - 65.3 ps, 7 registers
   * - equivalence, gate-level simulation
     - pass (frozen RTL)
     - pass (changed RTL)
   * - DRC, LVS, routing, IR drop
     - pass
     - pass
   * - power, workload, TT
     - 60.3 mW
     - 60.4 mW
   * - global route overflow, use
     - 0, 19.5%
     - 0, 19.6%
   * - hold buffers (tree, global route)
     - 2,467, 463
     - 2,969, 335
   * - detailed route, 8 threads
     - 2 h 55 min, 39 GB
     - 2 h 51 min, 38.3 GB
   * - sign-off run
     - 55 min
     - 60 min

Next
----

Run the ECO stage on this pass's routed database (``make flow-eco``, about
1 h 30 min if its router ends in its first sweep), then the final stage, the
views and ``make signoff SIGNOFF_ARGS=--record``. The build folder holds this
pass's databases to the final one.
