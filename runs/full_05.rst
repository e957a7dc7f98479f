Fifth pass: the 130.41 x 521.64 um outline, one detailed route
================================================================

This pass moved the block to the 130.41 x 521.64 um outline (68,027 um2, the
largest 4:1 outline on the site and row grid inside the die area band) and
changed the flow in three places that the fourth pass had shown to cost time
or slack:

- The power grid joins the M1 and M2 followpins with a V1 cut every 0.54 um
  instead of every 0.036 um, which takes the grid from 4.3 million V1 cuts
  to about 290,000 (commit ``f2143b0``).
- The global route stage (``make flow-grt``) ends before detailed routing.
  The ECO stage repairs on the global router's estimates and routes the
  block in detail once, where the fourth pass routed it twice (commit
  ``e3f15cb`` and those after it).
- The ECO stage ends with threshold swaps on the routed block for setup,
  hold and slew (``flow/eco_vt.tcl``), which change no wire.

The RTL is that of commit ``61420fd``, and synthesis was reused from the
fourth pass. Every stage ran with 8 threads.

Floorplan to global route
-------------------------

``make flow-route FLOW_THREADS=8`` at commit ``f2143b0`` ran from the
floorplan to the end of the global route in 55 minutes (floorplan 3 min,
global placement 10 min, repair and legalization 5 min, clock tree 15 min,
global route 21 min) and was stopped as the detailed route began, because
the stage was split at that point (commit ``e3f15cb``). Its global route
result is what ``make flow-grt`` builds (ORFS's ``do-grt`` step, the first
step of the old target), so it was taken as ``build/flow/grt.odb``.

The V1 arrays of the full-width rows, counted in the floorplan database
before and after the change::

    via1_2_126306_18_1_3508_36_36     474 arrays of 3,508 cuts
    via1_2_126306_18_1_234_540_540    474 arrays of 234 cuts

Placement is that of the trial on this outline (fourth pass record, section
Outline for the next pass): the placer's result does not depend on the
grid's vias. The tree stage added 141 clock group buffers on 65 nets and
2,415 hold buffers, and ended at -10.0 ps of setup and +4.3 ps of hold on
placement estimates. The global route ended without overflow at 19.15%
use (995,188 um of wire), and its repairs brought setup from -31.4 to +0.8
ps on the global router's estimates with 33 resized cells, and added 265
hold buffers::

    Total          7364569       1410274           19.15%             0 /  0 /  0

The unit picture of the placed block (``runs/place_units_05.png``) shows the
fourth pass's arrangement on the wider outline: the logic fills the north
60% of the die, and the columns beside the grid SRAMs in the south-west hold
only the ingest's strips.
