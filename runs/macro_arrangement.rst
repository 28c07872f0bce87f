Macro arrangement trials
========================

The plan's arrangement failed global route with an overflow of 65,205 (see
:doc:`global_route_a`). Each arrangement below was placed with ``make
place`` (density 0.62, ideal clocks) in a scratch build from the netlist of
this session and routed once with ``global_route -allow_congestion`` at four
threads. The scratch variants of ``macros.tcl`` and ``place.tcl`` were not
committed; the chosen one is the committed flow. Trials t2 to t5 ran on the
netlist before cells got unit names, and t6 on have unit names. The logic is
the same.

Arrangements
------------

Overflow after 30 congestion iterations, with the layer adjustments of the
old stage (0.45, 0.35, 0.1 and 0.1 on met1 to met4).

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement
     - Overflow
     - Wire length (m)
   * - t3
     - the plan's rows, with revision A's full height (strips 101 um)
     - 32,353
     - 3.06
   * - t1
     - F1 (R180, pins north) at the west edge, F0 (R0, pins south), B5 at the
       east edge, the free band between F1 and F0, in revision B's height
     - 39,075
     -
   * - t2
     - as t1, with revision A's full height
     - 14,143
     - 3.07
   * - t4
     - t2 at density 0.5
     - 19,058
     -
   * - t5
     - t4 with a 60 um channel between F0 and B5
     - 16,268
     -
   * - t6
     - F1 mirrored (MY, pins south), F0 (MX, pins north), 15 um channel,
       with the bank and the estimator fenced into their own regions
     - 353,178
     -
   * - t7
     - t6 without fences
     - 9,664
     -
   * - t8
     - t7 with a 70 um channel without rows
     - 5,390
     -
   * - t9
     - t7 with a 100 um channel without rows
     - 10,543
     -
   * - t11
     - t8 with every AXI4-Lite pin under the B0-B1 gap
     - 9,448
     -
   * - t10
     - t11 with the band raised by 25 um
     - 9,461
     -

Two causes were read from the routes. In the plan's arrangement and in t1,
the FFT memories' pins and six other macros' pins faced the same thin south
strip, and the butterfly's 128 data nets ran 800 um along it. With the free
band between F1 and F0 and their pin edges facing different strips (t7),
the estimator sits beside both memories. The second cause was crossing: the
buffer's read data and write bus pass between the strips, about 150 nets
east of the band, and nothing but macros stood between the strips there. A
70 um channel without rows between F0 and B5 takes them (t8). Fences for the
bank and the estimator (t6) cut the bank off from the samples and the
buffer's registers from their macros, and failed badly. The band raised by
25 um left the bank too little room in the north strip (t10). The spread
between t8, t9 and t11 is larger than their differences, so the choice
between them rests on reasoning: the AXI4-Lite pins in one gap keep the
register file in one place, and 70 um is enough for the crossing nets.

Routing resources
-----------------

The router filled met1 and met2 and left met3 and met4 about half and a
third used in every trial. With other layer adjustments (placements of t8,
t10 and t11):

.. list-table::
   :header-rows: 1

   * - Adjustments met1 to met4
     - Iterations
     - t8
     - t10
     - t11
   * - 0.45, 0.35, 0.1, 0.1
     - 30
     - 5,390
     - 9,461
     - 9,448
   * - 0.2 on every layer
     - 30
     - 1,537
     - 2,406
     - 1,626
   * - 0.2, 0.2, 0, 0
     - 50
     - 161
     -
     - 134
   * - 0.2, 0.2, 0, 0
     - 100
     -
     -
     - 138
   * - 0.15, 0.15, 0, 0
     - 50
     -
     -
     - 122

met3 and met4 carry no cell pins, so nothing needs to be held back on them
for pin access. What remains is an overflow of one track at a time, in
GCells along the south row's pin edge (capacity 1 or 2 there) and at the
mouths of the F0-B5 channel, where the strips' cells crowd. More iterations
do not clear it.

With the clock tree
-------------------

The trials above place the netlist before scan stitching and the clock tree.
Through the whole flow, with the tree, the hold repair and the repair at
global route, the routes of the chosen arrangement came out worse (0.2, 0.2,
0 and 0, 50 iterations):

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
   * - channel between ``F0`` and ``B5`` (``make groute``, commit ``e546fe9``
       before the row fix of design review N1)
     - 1,863
   * - channel at the east edge, ``B5`` mirrored beside ``F0`` (scratch
       flow; 1,589 before the tree)
     - 3,721

The channel at the east edge put ``B5``'s data pins over ``B2``'s in the
south strip and moved the crossing nets away from the band, and it was
dropped. The remaining overflow is single tracks in scattered GCells, about
0.5% of the demand, so the global route stage lets a route of up to 2,500
go on to detailed routing, which decides whether it can absorb it.

Not checked here: detailed routing of any trial, and timing beyond the worst
slack at global route (-0.2 to -2.6 ns with ideal clocks and no repair).
