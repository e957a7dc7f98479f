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

The detailed router took 2 h 58 min with 8 threads and up to 40 GB of
memory: 11 minutes of pin access, 45 minutes for its first pass, about 30
minutes for each of the next two, and a few minutes for the last ones::

    [INFO DRT-0199]   Number of violations = 28952.
    [INFO DRT-0199]   Number of violations = 4739.
    [INFO DRT-0199]   Number of violations = 3731.
    [INFO DRT-0199]   Number of violations = 136.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 0.

After the third pass, 2,563 of the 3,731 violations lay on M2, most of them
end-of-line keep-out (1,704) and end-of-line spacing (360), against 8% use of
M4 in the global route. The global route's resource reduction is the
platform's 25% on every layer, so it gives M2 no more room than M4. A larger
reduction on M2 and M3 than above them would move wires up, which is the
change planned for the next run. The whole flow from global placement to
the final database took 3 h 33 min.

Final database and own checks
-----------------------------

The final step renamed 902 nets that shared a name with the enable buffer or
lockup latch driving them, so that the netlist can be read. The project's own
checks on the final database, netlist and SPEF gave::

    SCAN PASS: 16 chains, 2397 bits through each
    RESET PASS: 6 control outputs known from edge 4
    pass slvt: 0.58% of 107806 cells, limit 25%
    FAIL utilization: 54.14%, target 52% within 1 point
    pass outline: 4.000:1, long axis north-south
    1     cmac 0 read_b   32   -53.2   27.3  FAIL  u_eq_core.u_regfile.read_select[25]$_SDFF_PP0_/QN -> u_eq_core.g_cmac[0].u_cmac.b_re[5]$_SDFF_PP0_/D
    regfile report: FAIL, worst slack -53.2 ps at port 1

The other six read ports pass, the worst by 18.0 ps on the bypass of port 3.
Each bad case of the own checks failed on the same database
(``scan-sim-bad``, ``reset-sim-bad``, ``targets-bad``).

Sign-off
--------

``signoff run signoff/slrx.toml -j 8 --record`` ran on the final database
and GDS in 52 minutes and wrote ``runs/signoff.csv``::

    PASS  size, placement, design, grid, bench, coverage, lvs, parasitics,
          corners, equiv, macros, exceptions, constrained, sdc, gatesim, power,
          ir, rtl, routing, mutants, goals
    FAIL  structure    constant_output llr_tuser[3]; unread_input dec_data[63:49]
    FAIL  crossings    other/rst_n: cfg_rst_n matches no crossing that an earlier entry has not taken
    FAIL  electrical   slew/func/SS: 96 pins over; worst _190220_/B1 1.867 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.053249 ns, read_select[25] to g_cmac[0].u_cmac.b_re[5]
                       hold/func/FF: -0.021134 ns, e_tag[1] to write_progress; 448 of 25235 endpoints miss
                       setup/shift/SS: -0.51506 ns, rst_n to u_est_loader.buffer[236]
    FAIL  clocks       slew/func/TT: 214.38 ps (at most 60), u_estimator.write_final$_DFFE_PP_/CLK
    FAIL  drc          rule/M6.W.2: 234 of 'Max. vertical width of M6 : 640nm'; stock blocks have none
                       rule/V7.M7.EN.1: 34 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    SIGNOFF FAIL slrx (not signed off): 22 passed; failed: structure, crossings, drc, slack, clocks, electrical

The static drop was 0.93% (6.5 mV) with the M9 pins as sources and the
workload's 60.2 mW, port-register skew 39 ps and clock latency 511 ps. The
DRC deck ran on 136 of the die's 676 windows. The structure and crossings
items were configuration: the interface specification fixes llr_tuser[3] at
zero and reserves dec_data[63:49], which are now listed under ``[[allow]]``,
and sign-off does not search shift mode, so the shift-mode reset entry that
matched nothing was removed. ``signoff run --only structure,crossings``
then passed both. Every other miss is listed in
``signoff/pending``.

The setup miss at SS is the register file's read port 1, which the own
report shows as well. It is clock skew more than logic. The register file's
clock gate is clocked at 457 ps and its flip-flops at 585 ps, while CMAC 0's
gate is clocked at 329 ps and its operand registers at 460 ps, because that
branch runs through two buffers (``max_length9862``, ``wire9861``) that the
repair of long clock wires added after the tree was balanced. The data path
takes 892 ps, so with the two branches balanced the path would meet setup by
about 72 ps::

    0.5855 ^ u_eq_core.u_regfile.read_select[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    1.4779 v u_eq_core.g_cmac[0].u_cmac.b_re[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    1.4607 ^ u_eq_core.g_cmac[0].u_cmac.b_re[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0532   slack (VIOLATED) The hold misses at FF and the clock slew both come from
the long wire of the estimator's word clock gate that the clock tree section
describes: repair could not give those paths enough delay at FF within their
setup slack at SS. The slew miss is one NAND2x1 whose 58 loads were never
buffered, since no repair of slew runs after placement. The scan ports meet
flip-flops without a buffer because the chains are stitched after the ports
are buffered, which also leaves the port hold misses from scan_in[2]. The
structure and crossings items are configuration: the interface specification
fixes llr_tuser[3] at zero and reserves dec_data[63:49], and sign-off does not
search shift mode, so the shift-mode reset entry matches nothing.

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
   * - detailed route, sign-off
     - -53.2 (func, SS)
     - -1,718
     - -21.1 (func, FF)
     - 0
     - 0 in the router; 268 markers of two rules at sign-off
     - 107,806 cells, 14,219 um2, 54.1%

Cell counts leave out the 10,947 taps. Slack after placement and after the
clock tree is from the flow's own analysis with placement parasitics, at SS
for setup and FF for hold, in the flow mode of the constraints. The last row
is sign-off's, with its own extraction and 5% OCV.
