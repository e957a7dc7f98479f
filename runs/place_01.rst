First placement on the planned outline
======================================

The first placement ran ``make flow-place`` at 6 threads on the planned
116 x 464 um die, with the RTL of the working tree between commits
``63b8369`` and ``2f0ad50`` (the estimator with its early reads, the
equalizer before its first-pair program). Synthesis took 10 minutes, the
floorplan 2, global placement 10.5 and detailed placement with repair 14.

Utilization
-----------

The floorplan check reported::

    FAIL utilization: 63.2% (cells 13023 um2, macros 19517 um2, core 51472 um2), plan 52% (49.0 to 55.0)

The plan sized the core for 7,000 um2 of cells, and the block placed 13,023
um2 in 101,769 cells. At 52% the core must hold about 62,600 um2, so the die
grows to 128 x 512 um (core 124 x 508 um), which keeps the 4:1 shape. The
macro positions stay, the equalizer band widens from 29.6 to 41.6 um and the
north region grows by 48 um.

Timing
------

Worst setup slack at SS after ``repair_timing`` was -243 ps with a TNS of
-25.4 ns. The violating endpoints by unit, from a path report on the placed
database (OpenSTA, placement parasitics, flow-mode SDC):

.. list-table::
   :header-rows: 1

   * - unit
     - violating endpoints
     - worst path (slack)
   * - estimator
     - 307
     - descrambler input to ``z_first`` (-243 ps)
   * - equalizer core
     - 87
     - demapper metric recursion ``p`` to ``t3`` (-182 ps)
   * - PSFCH detector
     - 74
     - correlation multiply (-80 ps)
   * - control
     - 11
     - ``dec_data`` to ``dec_ready`` (-70 ps)
   * - ingest
     - 7
     -
   * - LLR port
     - 4
     -

The demapper recursion was unrolled into five stages before this record was
written. The estimator, PSFCH and decode-port paths need their own stages in
the RTL.

Scan chains
-----------

Placement repair buffered some chain nets, and the floorplan check, which
followed a chain only from a QN pin straight to the next SI pin, reported
broken chains and 1,108 flip-flops on no chain. The check now follows a chain
through buffers and inverters, and then reported 16 chains with 11,320
flip-flops, the core chains of 733 or 734.

Early sign-off
--------------

``signoff run --early`` on this database first failed its sdc item: the SRAMs'
early check derate helped hold by 10%, and the scan ports (both modes) and the
functional ports (shift mode) had delays that no port budget covered. The
early derate on the SRAMs now applies to cell delays only, and the sign-off
configuration gives budgets for the scan ports and for the functional ports
in shift mode. The rerun passed lock, placement (taps), sdc, constrained and
exceptions.
