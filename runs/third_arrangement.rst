Third macro arrangement: payload south
======================================

The routing-demand count of the present arrangement (:doc:`route_demand`)
put four fifths of revision B's overflow over the west column, from the
bank's and the control's nets. The third arrangement
(``MACRO_ARRANGEMENT=payload_south``, :doc:`../doc/floorplan`, section
"Third arrangement") puts the payload's buffer macros ``B2`` to ``B4`` in
the south row and ``K`` in the middle of the north row, between ``B0`` and
``B1``. Its review (design review T1 to T6) expected no three-row
arrangement to route at 40% and asked for it to be judged against the
present arrangement at the same outline and on the same flow.

Runs
----

Three scratch builds of commit ``59fb844`` (RTL of the half-bin fix), each
revision A through scan, clock tree and global route, and revision B from
revision A's stitched netlist and outline through global route, with
``GROUTE_KEEP_ROUTE=1``::

    make REVISION=a CORE_UTILIZATION=30 ASPECT_RATIO=1.5 MACRO_ARRANGEMENT=payload_south GROUTE_KEEP_ROUTE=1 build/a/7_groute.odb
    make REVISION=b CORE_UTILIZATION=30 ASPECT_RATIO=1.5 MACRO_ARRANGEMENT=payload_south GROUTE_KEEP_ROUTE=1 build/b/7_groute.odb

and the same at ``CORE_UTILIZATION=40``, and with ``MACRO_ARRANGEMENT=rows``
at 30%. The first runs of the three builds, on commit ``1019e21``, had no
soft blockages over the row gaps: the gaps had been given new names for the
macro places, and the placement's match on the old names found none.
Revision A at 30% in the present arrangement then overflowed by 1,812, with
cells in the gaps at 23 to 36% density. The placement now stops unless it
makes all four blockages (``59fb844``), and those runs were discarded.

Results
-------

Global route overflow (met1 to met4), total wire length in brackets:

.. list-table::
   :header-rows: 1

   * - Outline of revision A
     - Revision
     - Rows (present)
     - Payload south (third)
   * - 30%, core 2,267.34 x 1,512.32 um
     - A
     - 35 (3.14 m)
     - 42 (3.46 m)
   * - same, less the north 5%
     - B
     - 6,863 (4.18 m)
     - 4,719 (4.00 m)
   * - 40%, core 2,178.56 x 1,452.48 um
     - A
     - 1,637 (flow of ``4acc1ee``, :doc:`closure_b`)
     - 6,058 (3.78 m)
   * - same, less the north 5%
     - B
     - not routed (:doc:`revision_b_trial`)
     - not routed: the tree stage's legalization failed (DPL-0036 on 132
       cells, 125 of them the estimator's)

The overflow of revision B at 30% by the region of the overflowed GCell edge
(``scripts/route_demand.tcl``; tables in ``third_arrangement_b30.txt`` and
``third_arrangement_rows_b30.txt``), global-route estimates:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Payload south
   * - over ``F1`` (band, west end)
     - 1,886
     - 1,854
   * - over the south-west macro (``B0``, or ``B2``)
     - 570
     - 1,345
   * - over ``K``
     - 1,401
     - 98
   * - over ``B5``
     - 1,298
     - 0
   * - over ``F0``
     - 173
     - 509
   * - over the north-west macro (``K``, or ``B0``)
     - see ``K``
     - 17
   * - south strip
     - 438
     - 422
   * - north strip
     - 292
     - 107

and by net class, the largest shares:

.. list-table::
   :header-rows: 1

   * - Class
     - Rows
     - Payload south
   * - bank
     - 2,913
     - 240
   * - redsp (re-despreader)
     - 1,005
     - 60
   * - ctrl
     - 826
     - 1,376
   * - est
     - 122
     - 1,457
   * - clock
     - 505
     - 619
   * - read
     - 477
     - 13
   * - write
     - 422
     - 293

.. image:: ../doc/figures/third_arrangement_b30.png
   :width: 100%

Revision B at 30% in the third arrangement (``scripts/route_demand.tcl``):
GCells over macros grey, the rest green to red by the use of their fullest
layer, overflowed GCells magenta.

What the runs say
-----------------

Moving ``K`` to the middle did what the demand count asked of it: the
bank's share of revision B's overflow fell from 2,913 to 240, the read data
and the re-despreader's nets no longer overflow, and nothing overflows over
``K`` or ``B5``. But the west column still overflows by about 3,200, now
with the estimator's and the control's nets, which the placer put into the
freed west strips and which then cross ``F1`` and the south-west macro to
reach the band and the AXI4-Lite pins. The overflow fell by 31% (6,863 to
4,719), which is far from a route. Revision A at 30% routes globally in
both arrangements (35 and 42), with 10% more wire in the third. At 40% the
third arrangement is worse than the present one in revision A (6,058
against 1,637), since its wire is longer and the strips are the same, and
revision B at 40% does not even legalize after the tree. The review's case
T1 holds: the strips' height, not the order of the macros, bounds the
route.

So the third arrangement is not taken. The present arrangement stays, and
the outline of both revisions is drawn where revision B routes
(``flow/config.mk``: 26% and aspect 1.43, :doc:`outline_b`).

Not run: the detailed route of either arrangement at these outlines, the
demand count of revision A's routes, and any placement fence that would
hold the estimator and control out of the west strips.
