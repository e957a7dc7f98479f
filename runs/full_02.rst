Second full pass: 4:1 outline at 52%
=====================================

This pass rebuilt the frozen RTL (commit ``5be8a30``) from synthesis to GDS
on the 129.6 x 518.4 um outline with the flow of commit ``7ae29f7``, with 8
threads, and ran one whole ``signoff run signoff/slrx.toml --record`` on the
result. It puts one fix for each class of miss of the first full pass into
a single run, each at its cause as far as this pass could find it.

Outline and floorplan
---------------------

The die is the 4:1 outline that 52% utilization gives to the 33,400 um2
placed at RTL freeze. ``flow/macros.tcl`` and ``flow/pins.tcl`` now place
every macro, blockage and pin range from queries of the core, the macro
sizes and three channel widths, so the macros kept their corners and only the
history ring moved with the north edge (to y = 473.04 um). The target density
of global placement went from 0.60 to 0.50, because the cells fill about 30%
of the core outside the macros and at 0.60 they packed the north end.

The placement picture coloured by unit (``runs/place_units_02.png``, from
``make flow-unit-image`` on the placed database, table below) shows that
this was not enough. The logic still stands in the north 60% of the die.
South of y = 120 um the band east of the estimate SRAMs and the grid channel
hold almost nothing but the estimate store's and ingest's pin logic. CMAC 0
lies west of the equalizer band, above the grid SRAMs, across the whole
width (x 7 to 98 um), and the LLR port stands in the north-east corner at
y 445 to 483 um, about 200 um north of its pins at y 205 to 253 um. The
estimator is split between a group east of the estimate SRAMs and one in the
north centre. The next pass needs placement guidance for the equalizer band
(region or group constraints for the CMACs, the register file and the
demapper east of the estimate SRAMs, the LLR port beside its pins), which
this pass did not try.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - centre (um)
     - y from 5% to 95% (um)
   * - ingest
     - 10,725
     - 1,695
     - 60, 292
     - 66 to 508
   * - estimator
     - 13,001
     - 1,910
     - 88, 284
     - 120 to 472
   * - register file
     - 7,284
     - 985
     - 111, 228
     - 191 to 276
   * - CMAC 0
     - 13,331
     - 1,532
     - 39, 349
     - 267 to 383
   * - CMAC 1
     - 11,914
     - 1,379
     - 106, 347
     - 274 to 384
   * - demapper
     - 10,800
     - 1,280
     - 105, 375
     - 290 to 441
   * - LLR port
     - 4,202
     - 737
     - 106, 464
     - 445 to 483
   * - control
     - 2,235
     - 308
     - 71, 429
     - 392 to 446
   * - PSFCH
     - 8,252
     - 1,082
     - 20, 422
     - 389 to 473

Unnamed cells take the unit of the registers that they reach, so these
figures are estimates. The other units are in ``build/flow/place_units.txt``.

Power grid
----------

The first full pass joined the M8 straps to the M5 straps through stacked
vias, whose M6 pads were as tall as the 1.6 um M8 straps and broke the
640 nm maximum width of M6 (M6.W.2). The grid now has M7 straps (0.544 um at
10.8 um pitch) and joins only crossing straps, M6 to M7 and M7 to M8 with a
cut pitch of 0.078 um. The flow's KLayout deck, reduced to the rules of M5 to
M9 and V5 to V8, ran on the floorplan's grid: it found no M6.W.2 marker on
this grid and 1,152 on a copy with the old M5-to-M8 stack, and no marker of
any width, spacing or enclosure rule. V7.M7.EN.1 did not appear on either
grid, so its 34 markers in the first pass came from shapes that the grid
alone does not draw, and only sign-off's run on the routed layout tells.

Scan ports and shift mode
-------------------------

The stitch now gives every scan port a BUFx2 beside its pin. In shift mode
the reset inputs are bounded to the 10 ns shift cycle less the tester's
300 ps, in place of the functional 1 ns, which the SDC explains. The early
sign-off run on the placed database passed its constraint checks with that
form, after a first form (input delays with hold cut) had failed them.

Clock tree
----------

The tree builder now buffers long wires while it balances
(``-distance_between_buffers 50``). It still balances gated branches against
the ungated registers coarsely, and it inserts delay buffers at the root of
the register tree to meet the gates' branches, so a gate is clocked about
200 ps before its registers. ``flow/clock_balance.tcl`` puts 74 buffers ahead
of the gates whose registers arrived early, for up to 62 ps. The tree builder
also copied three gates whose registers lie far apart, among them the
estimator's word gate, which clocks 134 registers about 290 um from the six
beside the estimate SRAMs.

Three trials on the placed database did not go into the run. A split of
every clock gate whose registers formed groups over 50 um apart (23 copies)
left copies far from their enable logic, and setup repair started at
-380 ps on their enables. ``-balance_levels`` changed no arrival. Buffers
ahead of every early leaf buffer (1,645 in three rounds) did not narrow the
spread of register arrivals, which went from 506 to 606 ps to 540 to 641 ps at
SS, because a BUFx2 ahead of a BUFx12 adds more delay than estimated. After
the tree, repair of setup ended at -75.9 ps and TNS -2.29 ns, and hold repair
added 2,467 buffers and ended at +4.7 ps::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1429 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2467 hold buffers.
    worst slack max -75.9
    worst slack min 4.7
    tns max -2288.9

The worst setup endpoints after the tree are clock gate enables (the copy of
the word gate, the control queue's four gates) and input paths into control
and the LLR port whose capture registers are clocked early. The register
file's per-port report on the tree's database, with placement parasitics,
passed every port by 113.5 ps or more.

Routing
-------

The global router's resource reduction is now 60% on M2, 45% on M3 and 15%
on M4 to M7. Its repair ran this time, bounded, and added 26 buffers for 14
slew misses and 463 hold buffers, and ended setup at -92 ps with 78
endpoints short. Global routing ended without overflow::

    M2              613781        215266           35.07%             0 /  0 /  0
    M3             1120965        484501           43.22%             0 /  0 /  0
    M4             1397890        184721           13.21%             0 /  0 /  0
    M5             1612860        395094           24.50%             0 /  0 /  0
    M6             1244276         61447            4.94%             0 /  0 /  0
    M7             1263385         74705            5.91%             0 /  0 /  0
    Total          7253157       1415734           19.52%             0 /  0 /  0

The detailed router ended with no violation after 2 h 55 min (10,483 s) with
8 threads and a peak of 39 GB, against 2 h 58 min and 40 GB in the first
pass, and 90 minutes aimed at. Its first pass left fewer violations (21,260
against 28,952) but took 50 minutes, of which about 20 shared the machine
with a CI run, and its second pass took 67 minutes. M2 still holds most of
the violations, end-of-line keep-out above all::

    [INFO DRT-0199]   Number of violations = 21260.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1041      0    135      0     80      0     14
    Metal Spacing      224    410      0   1034      0    213      0    221
    Short                0   1226     29    277      8    171     40    284
    eolKeepOut           0   7992      0    462      0    299      0     69
    [INFO DRT-0199]   Number of violations = 2549.
    [INFO DRT-0199]   Number of violations = 1780.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The global router's pin access took 10 minutes, and the detailed router
repeated it. The smaller M2 demand did not shorten the router's passes much,
so M2's resources alone do not explain the time. Most violations are
end-of-line rules on M2 at the cells' pins, between the M1 and M2 follow-pin
rails, which points at pin access in the dense rows, but this pass did not
test a change there.

Final database and own checks
-----------------------------

The final step renamed 892 nets apart from their instances. On the final
database, netlist and SPEF::

    SCAN PASS: 16 chains, 2397 bits through each
    RESET PASS: 6 control outputs known from edge 4
    pass slvt: 1.05% of 108725 cells, limit 25%
    pass utilization: 52.96%, target 52% within 1 point
    pass outline: 4.000:1, long axis north-south, target 4:1 within 2% with the long axis north-south
    1     cmac 0 read_b            32       26.5        162.1  pass
    regfile report: pass, worst slack 26.5 ps at port 1
    views check: pass

Every read port of the register file passes at SS, the worst by 26.5 ps on
port 1 (read select to CMAC 0's b operand), which the first pass missed by
53.2 ps. The report is committed as ``runs/regfile_ports.rpt``. The bypass of
port 3, 18 ps in the first pass, has 164.9 ps. ``make views`` built the GDS,
LEF, netlists, the SPEF of each corner, the SDC of each mode and the Liberty
views of SS, TT and FF, each from its own session, and their check passed:
the FF view's clock-to-output is below TT's and TT's below SS's on all 141
outputs (slowest scan_out[2], 539.1, 637.8 and 807.9 ps).

Sign-off
--------

``signoff run signoff/slrx.toml -j 8 --record`` ran on the final database and
GDS::

    PASS  size, placement, structure, design, grid, bench, crossings, coverage,
          lvs, parasitics, corners, equiv, macros, power, exceptions,
          constrained, sdc, ir, gatesim
    FAIL  electrical   slew/func/SS: 75 pins over; worst _190218_/B1 2.067 ns (at most 0.32)
                       capacitance/shift/SS: 1 pins over; worst _100551_/Y 119.1 fF (at most 46.08)
    FAIL  slack        setup/func/SS: -0.068671 ns, dec_valid to u_control.dec_ready_reg; 62 of 25235 endpoints miss
                       hold/func/SS: -0.003429 ns, scan_in[15] to u_cfg_reset.first_stage/SI; 1 endpoint
                       hold/func/FF: -0.022362 ns, u_ingest.input_data[44] to u_ingest.g_skid[7].stored[64]; 151 endpoints
    FAIL  clocks       port_skew/func/SS/clk: 0.051411 ns (at most 0.05), u_psfch.sample0[6]
                       slew/func/TT: 169.95 ps (at most 60), u_ingest.g_skid[5].stored[76]/CLK; 345 of 12417 pins over

Shift-mode setup and output setup, the port buffers and the register file
now pass. The static drop is 0.76% (5.3 mV) on VDD.

The slew and capacitance miss is the same NAND2x1 (``_100551_``) as in the
first pass. Its output is constant while scan_mode is 0, which the flow mode
of the constraints holds, so neither the repair after the tree nor the one at
global routing saw the net. The flow needs a slew repair with scan_mode free.
The worst setup path runs from the dec_valid input, whose 500 ps budget
counts from a reference register clocked at 491 ps, through 417 ps of logic
into dec_ready_reg, which is clocked at 404 ps, 87 ps before the reference.
The other misses are clock gate enables and input paths of the same kind. The hold misses at FF
and the clock slew both lie on the ingest skid gates, whose branches the gate
balancing delayed through chains of BUFx2. Those weak buffers give the
ICGx1 a slow edge, which it passes to its registers, and the flow's hold
repair, which timed both corners in one session, read these paths as met.

DRC found no marker beyond the rules that stock blocks break on the 136
windows that it drew, so M6.W.2 and V7.M7.EN.1 are gone. The run ended
SIGNOFF FAIL with 24 checks passing. Besides the misses above, four open
rows of the first pass failed because nothing failed under them any more
(port buffers, shift-mode setup and output setup, the two DRC rules); they
have been removed from ``signoff/pending``, which now lists every miss of
this run. The run took 55 minutes.

.. list-table::
   :header-rows: 1

   * - class
     - first pass
     - second pass
   * - setup, func, SS (WNS, TNS, endpoints)
     - -53.2 ps, -1.72 ns, 90
     - -68.7 ps, -1.73 ns, 62
   * - hold, func, SS / TT / FF
     - -25.2 / -17.5 / -21.1 ps, 448 at FF
     - -3.4 / -4.7 / -22.4 ps, 151 at FF
   * - setup, shift, SS
     - -515 ps, 4,766 endpoints
     - pass
   * - output setup, shift, SS
     - -889 ps
     - pass
   * - register file read ports, SS
     - port 1 -53.2 ps
     - all pass, worst 26.5 ps
   * - slew and capacitance
     - 96 pins, one net at 110.5 fF
     - 75 pins, the same net at 119 fF
   * - port buffers
     - 10 scan ports without
     - pass
   * - clock pin slew, TT
     - 214 ps, 49 pins
     - 170 ps, 345 pins
   * - port-register skew, SS
     - 39 ps
     - 51.4 ps (one register over 50 ps)
   * - mean clock arrival at port registers, SS
     - not recorded
     - 458 ps
   * - DRC rules beyond stock
     - M6.W.2 (234), V7.M7.EN.1 (34)
     - none
   * - static drop, VDD
     - 0.93% (6.5 mV)
     - 0.76% (5.3 mV)
   * - power, workload, TT
     - 60.2 mW
     - 60.3 mW
   * - global route overflow, use
     - 0, 17.4%
     - 0, 19.5%
   * - cells (taps aside), utilization routed
     - 107,806, 54.1%
     - 108,725, 52.96%
   * - hold buffers (tree, global route)
     - 2,614, none
     - 2,467, 463
   * - detailed route, 8 threads
     - 2 h 58 min, 40 GB
     - 2 h 55 min, 39 GB
   * - flow from global placement to the final database
     - 3 h 33 min
     - 5 h 23 min, of which about 1 h 15 min went to clock tree runs that were stopped

Next pass
---------

These fixes follow from the paths and pictures of this pass and were not
tried in it:

- Balance early gates with BUFx12 (the tree's own buffer) or a delay cell
  that drives the ICG with a sharp edge, and limit the chain's length, so that
  no clock pin behind a gate sees a slow edge.
- Repair slew and load once with scan_mode free, so that the NAND2x1 of the
  shift-mode reset path is buffered.
- Delay the clock of the early capture registers of the input and enable
  paths (useful skew by insert_buffer on their leaf nets), and time hold with
  one corner per session as sign-off does, before the final hold repair.
- Guide placement of the equalizer band east of the estimate SRAMs and the
  LLR port beside its pins, and judge it on the unit picture.
- Find the cause of the M2 end-of-line violations at the pins, which set the
  detailed router's time.

Not checked
-----------

The flow's own ECO stage did not run on this block. The per-unit table of the
placement picture assigns unnamed cells by connectivity, so its areas are
estimates. The DRC deck ran on 136 of the 676 windows of the die. The SRAM
timing views are typical only, so paths through the SRAMs are estimates.
