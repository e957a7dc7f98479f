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
