Floorplan
=========

The block is an east-west rectangle, 2,305.06 x 1,622.08 um in revision A
and 2,305.06 x 1,540.98 um in revision B.
Nine SRAM macros cover three quarters of the core, and signals may use only
met1 to met4, which the macros obstruct completely. So the floorplan is
mostly the arrangement of the macros, and every net must find its way
through the free area between them. The macro and region figures below come
from the placement of this arrangement at the earlier 30% outline (``make
place``); the placement picture is ``figures/placement_a.png``.

.. image:: figures/placement_a.png
   :width: 100%

Outline
-------

Starting utilization is the standard-cell area of the scan netlist at the
floorplan, before taps, tree and repair, over the core area that the macros
leave free. The specification asks for about 40% in revision A, which is
about 47% in revision B, but neither revision routes there on met1 to met4.
Every column of the core stacks three macros (1,249.6 um of height), so
the two strips between the rows share what is left. The routing-demand
count (``runs/route_demand.rst``) found that the west column needs about 245
to 280 um of strip height together, against 202 um in revision A and about
128 um in revision B at 40%. Revision B, which gives up the north 5% of the
die, therefore bounds the outline of both revisions
(``runs/outline_b.rst``):

.. list-table::
   :header-rows: 1

   * - Revision A's outline
     - Revision B's strips together
     - Revision B's global route overflow
   * - 40%, 1.5:1
     - about 128 um
     - not routed (the macro arrangements overflowed by 18,382 and more)
   * - 30%, 1.5:1
     - 175 um
     - 8,775 (6,863 on the RTL of the half-bin fix)
   * - 27%, 1.45:1
     - 230 um
     - 384
   * - 26%, 1.43:1
     - 244 um
     - 152

Three arrangements of the macros were tried: the plan's (overflow 65,205 in
revision A at 40%), the present one, and the third below, which moved the
overflow of revision B at 30% but did not remove it. So the outline is
drawn at 26% and with the width of the earlier 30% outline, which is the
highest utilization at which revision B's global route left a scattered
overflow like the ones that the detailed route cleared in revision A. Both
revisions are built there from one stitched netlist:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Revision A
     - Revision B
   * - cell area of the scan netlist at the floorplan
     - 315,976 um2
     - the same netlist
   * - macro area (seven 683.1 x 416.54, two 479.78 x 397.5)
     - 2,373,194 um2
     - 2,373,194 um2
   * - core
     - 2,265.50 x 1,583.04 um (1.43:1)
     - 2,265.50 x 1,493.28 um (1.52:1)
   * - die, with a margin of about 20 um
     - 2,305.06 x 1,622.08 um, 3,738,990 um2
     - 2,305.06 x 1,540.98 um, 3,552,050 um2
   * - starting utilization (specification: about 40% and 47%)
     - 26.0%
     - 31.3%

The specification asks for an aspect ratio of about 1.5:1. Revision B's
core is 1.52:1 and revision A's 1.43:1, since revision A keeps revision B's
width and adds the north strip. Both dies are larger than the
specification's goal of 3,350,000 um2, which is the 40% outline.

Revision A is built from revision B's layout. Placed and routed in its own
outline, revision A's global route overflowed by 770, over ``F1`` (475) and
``B0`` (266), where revision B's, from the same stitched netlist and the same
macro places, overflowed by 157; the two placements differ only by the
placer's path, and revision A's detailed route still had 1,625 markers after
eleven passes, against revision B's clean route after thirteen
(``runs/closure_g.rst``). So revision A is revision B's last ECO database
with the die and core grown north by the strip, the burst detector's pins
moved up with the edge at the same x and in the same order, and their 35
nets routed again (``flow/scripts/grow_north.tcl``). The strip holds no
rows, no cells and no supply straps: the met4 and met5 straps stop under
revision B's north edge in both revisions, and the cells, tree, wires and
timing repairs are revision B's.

Three 512x32 macros side by side take 2,049.3 um, so a row spans the core
with two gaps of about 60 um and a west channel of about 95 um beside the rows,
where the reset, enable and scan pins enter.

Macros
------

Every macro is unrotated, so its north-south met4 supply rails cross the
east-west met5 straps. Read data is registered at the macro's pin edge, so
each macro faces its pins to the logic that uses it. In R0 a macro's data
pins lie on its south edge and its address and clock pins on its west edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Orientation
     - Lower left (um)
   * - ``B0``, ``B1``, ``B2``
     - burst buffer, south row, pins facing north
     - MX
     - (116.50, 19.04), (861.70, 19.04), (1600.00, 19.04)
   * - ``K``, ``B3``, ``B4``
     - bank memory and burst buffer, north row, pins facing south
     - R0
     - (116.50, 1110.10), (861.70, 1110.10), (1600.00, 1110.10)
   * - ``F1``
     - FFT memory, west end of the band, pins facing south, address pins
       facing east
     - MY
     - (24.72, 585.70)
   * - ``F0``
     - FFT memory, pins facing north, address pins facing west
     - MX
     - (1054.90, 562.40)
   * - ``B5``
     - burst buffer, east end of the band, pins facing south
     - R0
     - (1600.00, 565.00)

The rows of three stand at the core's east edge, with gaps of 62 and 55 um
and a 97 um channel at the west end. The middle band holds the two FFT
memories with the free part of the band between them, 550 um wide and as
tall as the band, so the estimator's butterfly sits beside
both memories' address pins and between their data pins, which face
different strips. ``B5`` stands at the east end, and a 65 um channel
without rows separates it from ``F0``. The buffer's read data and write bus
cross the band there, about 150 nets between the strips, and with cells in
the channel the crossing overflowed. The strips above and below the band
are 127 to 150 um tall.

Each macro is moved by less than 6.9 um so that its data and address edges
cut about 0.8 um into the global router's cells that hold their pins, as the
kit's notes advise. A cell that a macro's edge cuts deeper keeps little
capacity. ``B2``'s and ``B5``'s address pins, 3.7 um deep, were among the
overflowed places of one route, but on the trial placement the aligned
macros gave about the same overflow as before (146 against 134).

This arrangement replaced the plan's first one, in which ``F0``, ``F1`` and
``B5`` all faced the strip above the south row and all the logic lived in
two strips of 59 um. Its global route overflowed by 65,205. The trials that
led here are in the run record of the macro arrangement.

Regions
-------

The logic regions follow the macros, and the placer finds them from the
netlist's connections. The band between the FFT memories holds the
estimator, the north strip beside ``K`` the bank, and the south strip the
re-despreader and the buffer's registers. The gaps between the macros of the
south and north rows carry wires only: soft placement blockages keep the
global placer out of them, and only legalization and repair put a few cells
there. In revision B a soft blockage also covers the south strip west of
``F1``'s east edge. ``F1`` reaches the core's west edge, so a cell there
reaches ``K`` and the north strip only over ``F1``, and the placer once put
a third of the bank there (``runs/closure_k.rst``). Revision A's placement
only orders the scan chains, so it has no such blockage. The placement density target is 0.44, a little above the cells'
share of the free rows (0.37 at the placer's count), and the placer stops
at an overflow of 0.13. Starting density by region after global placement
(``build/a/reports/5_place_density_start.txt``, commit ``0089ab5``):

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Start
   * - band between ``F1`` and ``F0``
     - 229,264
     - 42.5%
   * - south strip, east of ``F1``
     - 229,340
     - 38.5%
   * - north strip
     - 290,575
     - 37.9%
   * - south strip under ``F1``
     - 62,732
     - 42.5%
   * - band under ``F1``
     - 10,034
     - 37.7%
   * - band over ``F0``
     - 10,382
     - 28.9%
   * - south gap ``B0``-``B1``
     - 25,867
     - 0.7%
   * - south gap ``B1``-``B2``
     - 22,993
     - 0.0%
   * - north gap ``K``-``B3``
     - 25,867
     - 1.2%
   * - north gap ``B3``-``B4``
     - 22,993
     - 0.0%
   * - all rows
     - 930,047
     - 38.1%

At the earlier target of 0.62 the placer packed the logic between the FFT
memories (54.3% of the band) and left the east ends of the strips nearly
empty, and the detailed route stalled there. The trials are in the route
record of revision A.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - north
     - ``s_axis_*``
     - over the gap between ``K`` and ``B3``, on revision A's top edge and
       moved down with the edge in revision B
   * - east
     - ``m_axis_*``
     - 30 um above the south row, in the south strip, near the output
       registers
   * - south
     - ``s_axil_*``, ``irq``, ``parity_err``
     - under the gap between ``B0`` and ``B1``, spilling under the macros'
       edges, so that the register file sits in one place
   * - west
     - resets, ``clk_lite_en``, scan ports
     - 30 um above the clock, in the west channel beside the south row
   * - west, near the south-west corner
     - ``clk``
     - at y = 39 um, where the chip's clock spine ends

Signal pins are on met2 (north and south) and met3 (east and west). The east
row stands at a fixed height over the south row and the west row at a fixed
height over the clock, both placed alike in both revisions, so they keep
their coordinates. No pin of any kind
lies in the top 5% of revision A's outline except the north interface, which
moves with the edge.

Power grid
----------

met1 follows the rows, met4 straps run north-south at a 55.2 um pitch, and
met5 straps run east-west at a 54.4 um pitch from y = 46.24 um, the last at
1,433.44 um, below revision B's edge. The rows in revision A's top strip are
fed by the met4 straps from below. The met5 straps are the block's supply
pins. They start from the
south edge at the same pitch and offset in both revisions, so the 52 met5
pins of the two abstracts are identical. Every macro's ``vccd1`` and
``vssd1`` rails are reached by via4 from the met5 straps that cross them.

Revision B
----------

Revision B removes 5% of the outline height along the north edge. It reads
revision A's stitched netlist, less the buffers of revision A's placement
repair, and takes its outline from revision A's cell area, so that its die
is revision A's less the strip (2,305.98 x 1,471.21 um). The macros keep
revision A's arrangement, with the north row and the band lower. Rows that start above
the north row's top edge are removed: in revision B one row lay over the
north macros above the last met5 strap, and the power grid stopped on it.

At the 30% outline revision B does not route (``runs/revision_b_30.rst``):
the strips are 175.2 um high together against 258.0 um, its starting
density is 50.0% against 38.2%, and the global route overflows by 8,775,
mostly over and beside ``B0``, ``F1`` and ``K``. At the earlier 40% outline
it did not fit either (overflow 18,382 and 26,700 in two trials). Its east,
south and west pins and its clock pin stand where revision A's do, since
they are placed from the south row and the clock, which stand alike in both
revisions; the abstracts of both revisions' pin databases compare equal on
those edges (``make REVISION=b abstracts_pins``).

Third arrangement
-----------------

The global routes of both revisions (``runs/route_demand.rst``) put four
fifths of revision B's overflow over the west column, ``B0``, ``F1`` and
``K``. The bank's nets (3,404 of the overflow) and the control's (1,943)
crowd the west strips: the bank's logic sits under ``K`` at the north-west
corner, and its wires in revision B are 85% longer than in revision A. The
payload's read data meanwhile crosses the band from ``B3`` and ``B4`` to
the re-despreader in the south strip. So the third arrangement keeps the
three rows, which the core's width forces (three 512x32 macros take 2,049
of about 2,180 um), and changes which macro stands where
(``MACRO_ARRANGEMENT=payload_south``):

.. list-table::
   :header-rows: 1

   * - Place
     - Rows (present)
     - Payload south (third)
   * - south row, west to east, pins facing north
     - ``B0``, ``B1``, ``B2``
     - ``B2``, ``B3``, ``B4``
   * - band, west to east
     - ``F1``, estimator, ``F0``, channel, ``B5``
     - the same
   * - north row, west to east, pins facing south
     - ``K``, ``B3``, ``B4``
     - ``B0``, ``K``, ``B1``

Word ``w`` of the burst lives in macro ``w / 512``, and the re-despreader
reads only the payload, words 1,024 to 3,071, with a few words of ``B1`` at
negative code offsets. So ``B2`` to ``B5``, which hold most of the payload,
face the south strip, where the re-despreader stands. The netlist
multiplexes all six read buses, though, so the 64 read nets of ``B0`` and
``B1`` cross the band instead of those of ``B3`` and ``B4``, and the number
of read nets across the band stays the same. What the arrangement really
changes is the place of ``K``: it stands in the middle of the north row,
above ``F0``'s data pins, so the bank's logic can spread both ways along
the north strip from the middle instead of from the north-west corner, and
the west column holds two buffer macros and ``F1``. The bank's densest part
then meets the ``F0`` column, which already carries the estimator's and
the buffer's flows. The pins keep their places relative to the rows: the
burst detector's over the north row's west gap (now between ``B0`` and
``K``), the AXI4-Lite pins under the south row's west gap, the clock at the
south-west corner.

The strips keep their height, since every column still stacks three
macros. At revision A's 40% outline (core 2,177.6 x 1,451.7 um) they are
202 um high together in revision A and about 128 um in revision B. The
demand record found that the west column needs about 245 to 280 um in the
present arrangement. This arrangement only moves demand out of the west
column, so it is judged by the global route of both revisions, at the 30%
outline (where revision B overflowed by 8,775 in the present arrangement)
and at about 40%.
