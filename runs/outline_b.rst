Outline of both revisions, bounded by revision B
================================================

Revision B gives up the north 5% of revision A's die, so each strip between
the macro rows loses height while the logic stays the same. In the present
arrangement its global route at revision A's 30% outline overflowed by
8,775 (:doc:`revision_b_30`), and the demand count (:doc:`route_demand`)
put the need of the west column at about 245 to 280 um of strip height
together. This record finds the highest starting utilization of revision A
at which revision B routes, with revision A's width kept at that of the 30%
outline, so that only the height grows.

Runs
----

Revision A's floorplan at each outline gives the outline record that
revision B follows; revision B then runs from revision A's stitched
netlist through global route. These trials used the stitched netlist of
the 30% build (RTL before the half-bin fix, flow of ``c9c1fb9`` and
``2ee8326``)::

    make CORE_UTILIZATION=27 ASPECT_RATIO=1.45 build/a/2_1_floorplan.odb
    make REVISION=b CORE_UTILIZATION=27 ASPECT_RATIO=1.45 GROUTE_KEEP_ROUTE=1 build/b/7_groute.odb
    make REVISION=b CORE_UTILIZATION=26 ASPECT_RATIO=1.43 GROUTE_KEEP_ROUTE=1 ROUTE_THREADS=6 build/b/8_route.odb

The last one also took revision B at 26% through the detailed route, at
six threads. Revision B at 30% was run again on the RTL of the half-bin fix
(commit ``59fb844``, :doc:`third_arrangement`).

.. list-table::
   :header-rows: 1

   * - Revision A's outline
     - Revision B's core
     - Strips together
     - Overflow
     - Wire length
     - After the repair on the global route
   * - 30%, 1.5:1
     - 2,267.34 x 1,430.72 um
     - about 175 um
     - 6,863 (8,775 before the half-bin fix)
     - 4.18 m
     - repair not finished
   * - 27%, 1.45:1
     - 2,265.96 x 1,479.68 um
     - 230 um
     - 384
     - 3.53 m
     - 100 slew or capacitance misses, setup -1.830 ns (estimates)
   * - 26%, 1.43:1
     - 2,264.58 x 1,493.28 um
     - 244 um
     - 152
     - 3.38 m
     - 26 misses, setup -1.214 ns (estimates)

The overflow falls steeply between 175 and 230 um of strip height and is
scattered at 26% (99 places in the router's report, 86 of them one track
over), like the 47 to 164 that revision A's detailed routes at
30% cleared. At 27% it is two and a half times that. The 26% outline was
taken, with the 30% outline's width, so revision B stands at about 1.5:1
and revision A at 1.43:1.

Detailed route of revision B at 26%
-----------------------------------

The detailed route from the 26% global route (``ROUTE_THREADS=6``) went
from 52,465 markers after the first pass to 1,032 after the tenth and ended
clean after 21 passes, in 1 h 43 min::

    [INFO DRT-0199]   Number of violations = 0.
    router markers after the last round: 0

So revision B routes at this outline, on the RTL before the half-bin fix
and the flow of ``2ee8326``. The closure runs of both revisions at 26% on
the present RTL are in :doc:`closure_g`.

Not run: revision B's detailed route at 27%, any outline between 26% and
27%, and aspect ratios other than those that keep the width.
