Floorplan
=========

The block is an east-west rectangle, 2,217.66 x 1,491.52 um in revision A.
Nine SRAM macros cover three quarters of the core, and signals may use only
met1 to met4, which the macros obstruct completely. So the floorplan is
mostly the arrangement of the macros, and every net must find its way
through the free area between them. The figures below come from the
placement of this arrangement (``make place``); the placement picture is
``figures/placement_a.png``.

.. image:: figures/placement_a.png
   :width: 100%

Outline
-------

Starting utilization is the standard-cell area of the scan netlist at the
floorplan, before taps, tree and repair, over the core area that the macros
leave free. At 40%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area of the scan netlist
     - 315,347 um2
   * - macro area (seven 683.1 x 416.54, two 479.78 x 397.5)
     - 2,373,194 um2
   * - core area, macros + 2.5 x cells
     - 3,161,562 um2
   * - core at 1.5:1
     - 2,178.1 x 1,452.5 um
   * - die, with a margin of about 20 um
     - 2,217.66 x 1,491.52 um
   * - starting utilization, revision A
     - 39.9%

Three 512x32 macros side by side take 2,049.3 um, so a row spans the core
with two gaps of about 62 um, a little above the kit's 60 um. There is no
west channel beside the rows, unlike the plan's first arrangement, which
assumed a core about 150 um wider.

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
     - (19.78, 19.04), (765.10, 19.04), (1510.30, 19.04)
   * - ``K``, ``B3``, ``B4``
     - bank memory and burst buffer, north row, pins facing south
     - R0
     - (19.78, 1054.98), (765.10, 1054.98), (1510.30, 1054.98)
   * - ``F1``
     - FFT memory, west end of the band, pins facing south, address pins
       facing east
     - MY
     - (24.72, 558.10)
   * - ``F0``
     - FFT memory, pins facing north, address pins facing west
     - MX
     - (965.00, 534.80)
   * - ``B5``
     - burst buffer, east end of the band, pins facing south
     - R0
     - (1510.30, 537.40)

The rows of three span the core with gaps of about 62 um. The middle band
holds the two FFT memories with the free part of the band between them, 460
um wide and as tall as the band, so the estimator's butterfly sits beside
both memories' address pins and between their data pins, which face
different strips. ``B5`` stands at the east end, and a 65 um channel
without rows separates it from ``F0``. The buffer's read data and write bus
cross the band there, about 150 nets between the strips, and with cells in
the channel the crossing overflowed. The strips above and below the band
are about 101 um tall.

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
estimator, the north strip beside ``K`` the bank, the south strip the
re-despreader and the buffer's registers, and the gap between ``B0`` and
``B1`` the register file beside its pins. The other gaps hold the address
and read registers of the macros beside them. The placement density target
is 0.62. Starting density by region after global placement:

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Start
   * - band between ``F1`` and ``F0``
     - 191,817
     - 55.9%
   * - south strip, east of ``F1``
     - 171,173
     - 45.7%
   * - north strip
     - 219,279
     - 41.9%
   * - south strip under ``F1``
     - 49,354
     - 34.2%
   * - band over ``F0`` and under ``F1``
     - 20,416
     - 34.9%
   * - south gap ``B0``-``B1``
     - 25,917
     - 40.2%
   * - south gap ``B1``-``B2``
     - 25,867
     - 27.3%
   * - north gap ``K``-``B3``
     - 25,917
     - 24.8%
   * - north gap ``B3``-``B4``
     - 25,867
     - 9.8%
   * - all rows
     - 755,607
     - 43.5%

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
     - 30 um above the south row
   * - west, near the south-west corner
     - ``clk``
     - at y = 39 um, where the chip's clock spine ends

Signal pins are on met2 (north and south) and met3 (east and west). The east
and west rows stand at a fixed height over the south row, which is placed
alike in both revisions, so they keep their coordinates. No pin of any kind
lies in the top 5% of revision A's outline except the north interface, which
moves with the edge.

Power grid
----------

met1 follows the rows, met4 straps run north-south at a 55.2 um pitch, and
met5 straps run east-west at a 54.4 um pitch from y = 46.24 um, the last at
1,379.84 um, below revision B's edge. The rows in revision A's top strip are
fed by the met4 straps from below. The met5 straps are the block's supply
pins. They start from the
south edge at the same pitch and offset in both revisions, so the 50 met5
pins of the two abstracts are identical. Every macro's ``vccd1`` and
``vssd1`` rails are reached by via4 from the met5 straps that cross them.

Revision B
----------

Revision B removes 74.6 um (5% of the outline height) along the north edge,
to a die of 2,217.66 x 1,416.94 um, and uses revision A's netlist. With this
arrangement its north row moves down with the edge, and both strips shrink
to 59 um. Its placement starts at 66% of its row area (68% in the band), and
its global route overflowed by 18,382 and 26,700 in two trials on the
placement, before the row fix of design review N1. Revision B therefore needs
an arrangement or rows of its own, and stays open. Its east, south and west
pins and its clock pin stand where revision A's do, since they are placed
from the south row, which stands alike in both revisions.
