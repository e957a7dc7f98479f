First full pass to GDS
======================

This is the first run of the frozen RTL (commit ``5be8a30``) through every
stage of the flow to GDS, followed by one whole ``signoff run
signoff/slrx.toml``. The flow ran with 8 threads on this machine from the
synthesis and floorplan of a flow trial of the same RTL and flow scripts, and
from global placement on with the scripts of commit ``32411f3``.

Clock tree
----------

The first clock tree trial on this RTL ended its hold repair after 9,500
buffers with the worst hold slack stuck at -79.8 ps and TNS at -2.4 ns. The
paths read from that database had three causes:

- 2,184 scan inputs missed hold by up to 94 ps at FF, because neighbouring
  flip-flops on a chain hung on differently gated branches of the tree.
- The SRAM clock pins hung on leaf nets up to 62 um from their buffer saw a
  188 ps slew at FF and arrived up to 127 ps after the flip-flops that write
  the SRAMs, so 450 SRAM inputs missed hold by up to 130 ps.
- The estimator's word clock gate clocks six registers beside the estimate
  SRAMs, 100 um from its other registers, through a long wire. The tree is
  balanced at SS, but at FF that branch arrives 131 ps after the registers
  that feed it, and those paths need more hold delay at FF than their setup
  slack at SS (209 ps) allows::

      -105.06 slack (VIOLATED)  u_estimator.write_repeat$_DFFE_PP_/D  (FF, hold)
       208.97 slack (MET)       u_estimator.write_repeat$_DFFE_PP_/D  (SS, setup)

The fixes went into one run: the stitch keeps the flip-flops of one clock
net together and puts a lockup latch at each of the 378 changes of clock
net, each SRAM clock pin gets a BUFx12 beside it fed from the net above its
leaf buffer, gate cloning is off (a cloned clock gate had missed setup on its
enable by 344 ps), the hold margin is 5 ps on top of the SDC's 10 ps, and hold
repair stops at 6% more cells. Before repair, the tree of this run left 97
scan inputs short of hold by up to 42 ps and 275 SRAM inputs by up to 55 ps.
Repair then ended with::

    final |       0 |    2614 |            0 |    +0.6% |   5.005 |   0.000 | u_ingest.input_data[59]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2614 hold buffers.
    worst slack max -15.9
    worst slack min 1.3
    tns max -19.4

Placement and routing
---------------------

Placement repair ended at +4.4 ps worst setup slack and no TNS at SS with
placement parasitics and ideal clocks. Global routing ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1199539        290967           24.26%             0 /  0 /  0
    M3             1590931        576023           36.21%             0 /  0 /  0
    M4             1209828        100921            8.34%             0 /  0 /  0
    M5             1383342        258357           18.68%             0 /  0 /  0
    Total          7641187       1325752           17.35%             0 /  0 /  0
    [INFO ANT-0002] Found 0 net violations.

The detailed router needed 11 minutes for pin access, 45 minutes for its
first pass and about 30 minutes for each of the next two, with 8 threads and
up to 39 GB of memory::

    [INFO DRT-0199]   Number of violations = 28952.
    [INFO DRT-0199]   Number of violations = 4739.
    [INFO DRT-0199]   Number of violations = 3731.

After the third pass, 2,563 of the 3,731 violations lay on M2, most of them
end-of-line keep-out (1,704) and end-of-line spacing (360), against 8% use of
M4 in the global route. The global route's resource reduction is the
platform's 25% on every layer, so it gives M2 no more room than M4. A larger
reduction on M2 and M3 than above them would move wires up, which is the
change that the next run of the router tests.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells and area
   * - synthesis
     - not timed
     -
     -
     -
     -
     - 102,159 cells, 12,185 um2 without macros
   * - placement
     - +4.4
     - 0
     - not repaired
     - not routed
     -
     - 102,575 cells, 13,564 um2, 53.1%
   * - clock tree
     - -15.9
     - -19.4
     - +1.3
     - not routed
     -
     - 107,806 cells, 14,219 um2, 54.1%
   * - global route
     - not timed
     -
     -
     - 0
     -
     - as after the clock tree
   * - detailed route
     - not reached
     -
     -
     -
     - 3,731 after the third pass
     -

Cell counts leave out the 10,947 taps. Slack after placement and after the
clock tree is from the flow's own analysis with placement parasitics, at SS
for setup and FF for hold, in the flow mode of the constraints. Nothing in
this record has been judged by the sign-off command yet.
