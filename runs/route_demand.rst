Routing demand by net class: revision A at 40%, revision B at 30%
=================================================================

Revision A at the specification's 40% (:doc:`closure_b`, section "Outline
at 40% again") and revision B at the 30% outline (:doc:`revision_b_30`)
both overflow in the global route. This record counts which nets need the
tracks, and where: across cut lines through the strips, the band, the gaps
and the channels, by net class, against the tracks that the router had
there.

Every figure here is a global-route estimate. A track is one GCell edge's
worth of routing on one layer, as the global router counts it, and a
demand is a crossing of a global-route guide. Detailed-route wires were
not looked at.

Method
------

``scripts/route_demand.tcl`` reads a routed database and finds the three
macro rows from the macros' places. East-west traffic is counted on
vertical cut lines at the middle of each macro column (``B0``/``F1``/``K``,
``B1``/``F0``/``B3``, ``B2``/``B5``/``B4``), in the band between ``F1``
and ``F0`` and in the channel between ``F0`` and ``B5``. North-south
traffic is counted on horizontal lines through the middle of each row.
Each line lies on a GCell boundary, runs across the whole die, and is cut
into segments by region: strip, band, gap, west channel, over a macro, die
margin. For each segment and crossing layer (met1 and met3 across a
vertical line, met2 and met4 across a horizontal one) the script gives:

* the tracks of the GCell edges on the line, and the free tracks, which are
  those less the macros, blockages and the layer adjustment (the grid's
  usage less the wires that the guides account for);
* the demand, one track for each net on each crossed GCell edge, by class;
* the number of nets, by class.

It also gives an east-west profile of both strips at every GCell boundary
and splits the overflow by the region of the overflowed GCell edge. Each
edge's overflow is shared evenly among the nets on it.

The classes follow from the driver and the loads of the logical net, with
the flow's buffers and inverters outside the units looked through. The first
rule that holds gives the class:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
   * - ``clock``
     - the clock tree (signal type CLOCK)
   * - ``ties``
     - tie cells to the macros' port 1 pins and write masks
   * - ``reset``
     - from a reset port or synchronizer, through the test-mode mux
   * - ``scan``
     - from ``scan_en``, ``scan_in`` or ``test_mode``, or with every load a
       scan input, lockup latch or ``scan_out``
   * - ``write``
     - into a buffer macro's pin (sample writer to the buffer)
   * - ``read``
     - from a buffer macro, or from the buffer's registers into the
       re-despreader
   * - ``bank-K``
     - to or from a pin of ``K``
   * - ``est-F``
     - to or from a pin of ``F0`` or ``F1``
   * - ``redsp``
     - within the re-despreader
   * - ``est``, ``bank``, ``ctrl``, ``regs``, ``redsp-out``, ``buffer``,
       ``other``
     - the rest by the driver's unit: estimator, despreader bank, control,
       register file (``control.registers``), re-despreader to other units,
       sample buffer logic, anything else

Runs
----

The databases were linked into the build folder and read there: revision
A's global route from the 40% scratch build (flow of commit ``4acc1ee``,
no repair at that stage then), revision B's route before its repair
(``GROUTE_KEEP_ROUTE=1``, flow of commit ``421bcd7``), and, as a reference
for the strip heights, revision A's route at the 30% outline with overflow
47 (the one in :doc:`revision_b_30`, after the stage's repair)::

    ROUTE_DEMAND_ODB=build/a40/7_groute.odb ROUTE_DEMAND_OUT=build/demand ROUTE_DEMAND_NAME=route_demand_a40 \
        openroad -no_init -no_splash -exit scripts/route_demand.tcl
    ROUTE_DEMAND_ODB=build/b30/7_0_route.odb ROUTE_DEMAND_OUT=build/demand ROUTE_DEMAND_NAME=route_demand_b30 \
        openroad -no_init -no_splash -exit scripts/route_demand.tcl
    ROUTE_DEMAND_ODB=build/a30/7_groute.odb ROUTE_DEMAND_OUT=build/demand ROUTE_DEMAND_NAME=route_demand_a30 \
        openroad -no_init -no_splash -exit scripts/route_demand.tcl

Each run takes about 20 seconds at two threads. The full tables are
``route_demand_a40.txt``, ``route_demand_b30.txt`` and
``route_demand_a30.txt`` beside this record; the pictures are below. No
edge has more guide crossings than the router's usage, and on revision A at
40% the crossings summed per layer come within 13 of the router's demand
(126,566 against 126,579 on met1, equal on met4). The overflow read from
the grid is 1,634 for revision A and 8,761 for revision B, against the
router's 1,637 and 8,775; the difference was not traced.

The script was seen to stop on bad inputs, each with an error and no
table::

    ROUTE_DEMAND_ODB=build/scratch/no_guides.odb ...   (revision A's 40% route written again with every net's guides cleared)
    Error: route_demand.tcl, 509 build/scratch/no_guides.odb holds no global-route guides
    ROUTE_DEMAND_ODB=build/a40/7_groute.odb ROUTE_DEMAND_CUTS="x=1200 y=1480" ...
    Error: route_demand.tcl, 209 cut y=1480.00 um lies outside the core (19.04 to 1471.52 um)
    ROUTE_DEMAND_ODB=build/a40/6_cts.odb ...
    Error: route_demand.tcl, 30 build/a40/6_cts.odb holds no GCell grid: it has not been globally routed

Revision A at 40%
-----------------

In revision A at 40% the rows stand at the core's west edge, so there is
no west channel. Free tracks and demand on both crossing layers
(global-route estimates):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Free
     - Demand
     - Use
     - Leading classes (tracks)
   * - south strip, west column (x = 262.2 um), east-west
     - 360
     - 219
     - 61%
     - bank 85, write 43, est-F 25
   * - north strip, west column, east-west
     - 300
     - 144
     - 48%
     - bank 116, bank-K 16, scan 5
   * - south strip, middle column (x = 1,207.5 um)
     - 275
     - 242
     - 88%
     - redsp 96, buffer 77, ctrl 44
   * - north strip, middle column
     - 356
     - 243
     - 68%
     - est 146, write 32, est-F 28
   * - south strip, east column (x = 1,849.2 um)
     - 301
     - 261
     - 87%
     - redsp 151, ctrl 38, buffer 32
   * - north strip, east column
     - 314
     - 200
     - 64%
     - redsp 154, write 22, read 9
   * - band ``F1``-``F0``, east-west (x = 731.4 um)
     - 1,235
     - 785
     - 64%
     - est 390, bank 103, redsp 87
   * - die margin west of ``F1``, north-south (y = 745.2 um)
     - 60
     - 58
     - 97%
     - bank 50, scan 5
   * - over ``F1``, north-south
     - 0
     - 1
     -
     - bank 1
   * - band ``F1``-``F0``, north-south
     - 1,190
     - 547
     - 46%
     - est 297, write 53, ctrl 39
   * - channel ``F0``-``B5``, north-south
     - 170
     - 137
     - 81%
     - buffer 39, write 38, redsp 36
   * - over ``B5``, north-south
     - 2
     - 5
     -
     - redsp 3, write 2
   * - die margin east of ``B5``, north-south
     - 65
     - 55
     - 85%
     - redsp 33, read 10, buffer 10
   * - gap ``B0``-``B1`` (y = 227.7 um)
     - 150
     - 120
     - 80%
     - ctrl 48, other 40, write 8
   * - gap ``B1``-``B2``
     - 150
     - 53
     - 35%
     - redsp 17, buffer 15, write 8
   * - gap ``K``-``B3`` (y = 1,262.7 um)
     - 150
     - 73
     - 49%
     - ctrl 41, bank 21
   * - gap ``B3``-``B4``
     - 150
     - 46
     - 31%
     - write 17, ctrl 8, buffer 8

No wire crosses a vertical line over a macro. The overflow of 1,634 lies
over ``B5`` (405: redsp 197, write 125, read 76), over ``F1`` (383: ctrl
183, bank 113, est-F 46), in the strips (424, 273 of it on met2), over
``B0`` (200: ctrl 80, clock 51) and over ``F0`` (108: est 51, est-F 32).
By class: ctrl 338, redsp 301, write 194, bank 167, clock 147, est-F 137.

.. image:: ../doc/figures/route_demand_a40.png
   :width: 100%

Revision A at 40% (``scripts/route_demand.tcl``): macros grey, GCells
green to red by the use of their fullest layer, overflowed GCells
magenta, cut lines blue.

Revision B at 30%
-----------------

Revision B has the 97 um west channel beside the rows, but its strips are
79 to 116 um high. Same columns, global-route estimates:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Free
     - Demand
     - Use
     - Leading classes (tracks)
   * - south strip, west column (x = 310.5 um), east-west
     - 341
     - 316
     - 93%
     - ctrl 189, bank 46, est-F 28
   * - north strip, west column, east-west
     - 240
     - 221
     - 92%
     - bank 192, bank-K 17, clock 5
   * - over ``B0``, ``F1`` and ``K`` at the same line
     - 0
     - 48
     -
     - bank 24, ctrl 8, clock 5, est-F 5
   * - south strip, middle column (x = 1,297.2 um)
     - 288
     - 232
     - 81%
     - redsp 94, buffer 79, ctrl 35
   * - north strip, middle column
     - 309
     - 177
     - 57%
     - est 70, write 32, redsp 31
   * - south strip, east column (x = 1,938.9 um)
     - 278
     - 216
     - 78%
     - redsp 119, buffer 44, read 20
   * - north strip, east column
     - 252
     - 141
     - 56%
     - redsp 113, write 15, read 8
   * - band ``F1``-``F0``, east-west (x = 779.7 um)
     - 1,196
     - 629
     - 53%
     - est 339, ctrl 62, redsp 54
   * - west channel beside ``B0``, north-south (y = 227.7 um)
     - 242
     - 149
     - 62%
     - bank 94, ctrl 20, clock 10
   * - over ``B0``, north-south
     - 2
     - 11
     -
     - ctrl 4, write 2, est-F 2, clock 2
   * - die margin west of ``F1``, north-south (y = 738.3 um)
     - 60
     - 58
     - 97%
     - bank 23, est-F 11, ctrl 11
   * - over ``F1``, north-south
     - 0
     - 22
     -
     - bank 12, ctrl 4, bank-K 2
   * - band ``F1``-``F0``, north-south
     - 1,425
     - 692
     - 49%
     - est 302, redsp 178, est-F 48
   * - channel ``F0``-``B5``, north-south
     - 168
     - 119
     - 71%
     - write 38, redsp 33, buffer 32
   * - die margin east of ``B5``, north-south
     - 62
     - 56
     - 90%
     - read 28, buffer 16, redsp 7
   * - west channel beside ``K``, north-south (y = 1,235.1 um)
     - 242
     - 210
     - 87%
     - bank 183, est-F 7, ctrl 7
   * - over ``K``, north-south
     - 2
     - 8
     -
     - bank 7, bank-K 1
   * - gap ``B0``-``B1`` (y = 227.7 um)
     - 150
     - 106
     - 71%
     - ctrl 35, other 32, write 9
   * - gap ``B1``-``B2``
     - 131
     - 68
     - 52%
     - ctrl 31, buffer 15, redsp 9
   * - gap ``K``-``B3`` (y = 1,235.1 um)
     - 150
     - 122
     - 81%
     - bank 56, ctrl 39, est-F 11
   * - gap ``B3``-``B4``
     - 131
     - 38
     - 29%
     - write 12, redsp 12, read 6

The overflow of 8,761 lies over ``F1`` (2,830: bank 1,369, ctrl 553,
bank-K 304, est-F 292), over ``B0`` (2,602: ctrl 1,086, clock 720, est-F
280, write 230), over ``K`` (1,577: bank 1,475), in the strips (892: bank
316, ctrl 239) and over ``B5`` and ``B2`` (503). By class: bank 3,404,
ctrl 1,943, clock 886, est-F 633, write 473, bank-K 428.

.. image:: ../doc/figures/route_demand_b30.png
   :width: 100%

Revision B at 30%, drawn as above.

Strip height
------------

The east-west demand of the strips is largest beside ``F1``'s east edge,
where ``F1``'s address pins face the band, in all three routes. At x = 483
um (global-route estimates; heights from the macros' edges):

.. list-table::
   :header-rows: 1

   * - Quantity
     - A at 30%
     - A at 40%
     - B at 30%
   * - strip height, south + north (um)
     - 150.1 + 126.9
     - 122.5 + 99.4
     - 115.6 + 78.6
   * - free tracks, south + north
     - 454 + 368
     - 356 + 300
     - 350 + 239
   * - demand in the strips, south + north
     - 409 + 306
     - 357 + 264
     - 361 + 227
   * - demand over the macros of the column
     - 0
     - 15
     - 70
   * - use, all of it against the strips' free tracks
     - 87%
     - 97%
     - 112%
   * - overflow of the whole route
     - 47
     - 1,637
     - 8,775

The free tracks scale with the height at about 3.0 per um (met1 and met3
after the layer adjustment and the rows' own blockages). The demand does
not follow the height: it is 636 to 715 tracks in all three. At the 87% of
the route that closed, the west column thus needs about 245 to 280 um of
strip height in total, against 194 um in revision B and 222 um in revision
A at 40%. Revision B from revision A's outline at 26% (:doc:`revision_b_30`)
had 62.6 um more core height; the macro rows keep their 1,249.6 um, so its
west column had at most about 257 um, and its route overflowed by 152.

The median demand along revision B's strips is 242 tracks in the south
strip and 178 in the north strip (``route_demand_b30.txt``, profile),
against about 285 and 245 free tracks where they are 92 to 95 and 79 to 80
um high. The middle and east columns are at 56 to 81% at their lines, with
peaks of 96% (south strip, x = 1,656 um) and 98% (north strip, x = 1,104
um).

What the numbers say
--------------------

Revision B's overflow comes from the west column. Four fifths of it lies
over ``F1``, ``B0`` and ``K``, on wires that found no room beside them. At
the west column's line both strips are at 92 to 93% and 48 more wires cross
over the three macros (101% of the strips' free tracks); beside ``F1``'s
east edge it is 112%. The despreader bank's own nets make the largest part:
they fill the north strip at the west line (192 of 221 tracks) and the west
channel beside ``K`` (183 of 210), and the rest go over ``K`` and ``F1``.
The control's nets do the same in the south strip and over ``B0``. The
bank's guides are 85% longer than in revision A at 30% (91,264 GCell edges
against 49,335) and the control's 63% longer, which together make 70% of
revision B's extra length (439,059 against 337,064). The clock (886), which
the flow routes on met3 and met4 only, comes next, mostly over ``B0``.

North-south traffic makes the second part. ``F1`` stands 5 um from the
core's west edge, so between the strips west of the band there is only the
die margin, 60 tracks. In revision A at 40% it carries 58 nets; in revision
B 58 nets and 22 more over ``F1``, 12 of them the bank's. The band between
``F1`` and ``F0``, beyond ``F1``'s 480 um, is half used in both revisions.

Revision A at 40% overflows differently. Its strips are at 48 to 88% at the
column lines, and their fullest points are 108% (south strip, beside
``F1``'s east edge) and 103% (north strip, at ``B5``'s west edge). The
overflow is spread over four places: wires across ``B5`` at the east end
(the re-despreader's, the buffer writes and reads, five nets through the
band line, where the channel between ``F0`` and ``B5`` is at 81% and the
east die margin at 85%), the west end over ``F1`` (control and bank, as in
revision B), met2 in the strips (273 of their 424, along the macros' edges
in the picture), and ``B0``.

The gaps between row macros are not the limit in either revision: 29 to
81%, with the north gap between ``K`` and ``B3`` fullest in revision B
(bank and control). The band's free part is half empty in both. In revision
A at 40% the overflow sits at both ends of the band, where beside ``F1``
and ``B5`` only the die margin crosses it; in revision B the west end
outweighs everything else.

Not counted
-----------

* Detailed-route wires, vias and pin access. Via guides and the li1 guides
  of the pins cross no cut line.
* The scan chains' hops on functional nets: a flop's output that also feeds
  the next flop's scan input keeps its functional class, so ``scan`` holds
  only the scan enable tree, the scan inputs and outputs and the lockups.
* North-south traffic away from the three row lines, and east-west traffic
  away from the five column lines except in the strips' profile.
* The free tracks of an edge assume that the router's usage not covered by
  a guide is blockage; no edge had more guides than usage, but a blockage
  cannot be told from a wire that the guides miss.
* An overflow over a macro counts GCells of wire, not nets: one net across
  ``B5`` adds about 60.
* The three routes differ in stage: revision A at 40% had no repair at
  global route, revision B's route is before its repair, and revision A's
  30% route is after its repair, so it contains that repair's buffers.
* Timing was not looked at.
