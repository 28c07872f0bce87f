Floorplan
=========

The block is an east-west rectangle, 2,217.66 x 1,491.52 um in revision A.
Nine SRAM macros cover three quarters of the core, so the floorplan is mostly
the arrangement of the macros, and the logic lives in the strips and gaps
between them. The figures below come from the placement of commit
``7fbdb7c`` (``make place``); the placement picture is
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
with two gaps of 64.4 um, a little above the kit's 60 um. There is no west
channel beside the rows, unlike the plan's first arrangement, which assumed
a core about 150 um wider.

Macros
------

Every macro is unrotated, so its north-south met4 supply rails cross the
east-west met5 straps. Read data is registered at the macro's pin edge, so
each macro faces its pins to the logic that uses it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Orientation
     - Lower left (um)
   * - ``B0``, ``B1``, ``B2``
     - burst buffer, south row, pins facing north
     - MX
     - (19.78, 19.04), (767.27, 19.04), (1514.76, 19.04)
   * - ``F0``, ``F1``
     - FFT ping-pong, middle band, pin edges facing each other's strip
     - R0, MY
     - (435.22, 495.06), (975.00, 495.06)
   * - ``B5``
     - burst buffer, east end of the middle band
     - R0
     - (1514.78, 495.06)
   * - ``K``, ``B3``, ``B4``
     - bank memory and burst buffer, north row
     - R0
     - (19.78, 970.66), (767.27, 970.66), (1514.76, 970.66)

The vertical gaps between the rows are about 60 um (59.5 and 59.1 um). The
north row's top edge, at 1,387.20 um, is where revision B's core ends, so the
macros sit on revision B's band in both revisions and their top edges fall
on the 6.9 um routing grid that the kit's notes recommend.

Regions
-------

The logic regions follow the macros. The west part of the middle band, 415
um wide, holds most of the estimator and the bank. The strips between the
rows carry the buffer's address and data registers, the re-despreader and
the control, and the gaps between macros carry the paths from row to row.
The placement density target is 0.62, so that no region starts far above
60%, which is the budget of the binding revision B (revision A's north strip
has no rows, so both revisions place the same way).

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Start
     - After repair
   * - south gap B0-B1
     - 26,821
     - 54.0%
     - 54.4%
   * - south gap B1-B2
     - 26,821
     - 52.4%
     - 52.9%
   * - south strip
     - 129,553
     - 51.5%
     - 52.4%
   * - middle band, west
     - 173,047
     - 60.4%
     - 62.7%
   * - middle band, channels
     - 59,120
     - 50.7%
     - 51.0%
   * - north strip
     - 128,639
     - 53.7%
     - 57.6%
   * - north gap K-B3
     - 26,821
     - 52.2%
     - 52.3%
   * - north gap B3-B4
     - 26,821
     - 47.4%
     - 47.8%
   * - all rows
     - 606,778
     - 54.5%
     - 56.2%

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
     - between ``B2`` and ``B5``, low on the edge, near the output registers
   * - south
     - ``s_axil_*``, ``irq``, ``parity_err``
     - under the two gaps of the south row
   * - west
     - resets, ``clk_lite_en``, scan ports
     - at the height of the south strip
   * - west, near the south-west corner
     - ``clk``
     - at y = 39 um, where the chip's clock spine ends

Signal pins are on met2 (north and south) and met3 (east and west). No pin
of any kind lies in the top 5% of revision A's outline except the north
interface, which moves with the edge.

Power grid
----------

met1 follows the rows, met4 straps run north-south at a 55.2 um pitch, and
met5 straps run east-west at a 54.4 um pitch from y = 46.24 um, the last at
1,379.84 um. The met5 straps are the block's supply pins. They start from the
south edge at the same pitch and offset in both revisions, so the 50 met5
pins of the two abstracts are identical. Every macro's ``vccd1`` and
``vssd1`` rails are reached by via4 from the met5 straps that cross them.

Revision B
----------

Revision B removes 74.6 um (5% of the outline height) along the north edge,
to a die of 2,217.66 x 1,416.94 um. The netlist, macro positions and rows
are those of revision A, so its starting utilization by the same definition
is 52.0%: the core loses its empty north strip, and the free area falls from
790,400 to 606,744 um2. The requirements expected about 47%, for a strip
that held logic; here the strip holds no rows in either revision.
