Revision B trial
================

Revision B gives up the north 5% of the outline (the die shrinks from
1,491.52 to 1,416.94 um), keeps revision A's netlist and macro positions,
and moves the north pins down with the edge. The trial checks that outline
through global route before it is frozen.

Runs: ``make REVISION=b place`` and ``make REVISION=b groute`` at commit
``cc3ca70``, on ``build/a/1_synth.v``, four threads. The route stage and its
settings are those of revision A (see :doc:`global_route_a`).

Placement
---------

Every stage through placement ran for revision B without change to the
flow. The floorplan gives::

    cells 315347 um2, macros 2373194 um2, core 2178.10 x 1368.16 um, die 2217.66 x 1416.94 um (revision b)

The placed DEF of each revision has the same 202 pins, and only the 35
``s_axis_*`` pins differ, each 74.58 um lower in revision B. Density by
region after global placement (``reports/5_place_density_start.txt``):

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells
     - With taps
   * - middle band, west
     - 173,047
     - 60.0%
     - 61.6%
   * - north strip
     - 128,639
     - 54.2%
     - 55.8%
   * - north gap K-B3
     - 26,821
     - 53.8%
     - 55.3%
   * - south gap B0-B1
     - 26,821
     - 53.7%
     - 55.1%
   * - south strip
     - 129,553
     - 52.0%
     - 53.6%
   * - south gap B1-B2
     - 26,821
     - 51.8%
     - 53.3%
   * - middle band, channels
     - 59,120
     - 50.0%
     - 51.3%
   * - middle band, over F0
     - 9,135
     - 47.6%
     - 49.0%
   * - north gap B3-B4
     - 26,821
     - 45.4%
     - 46.8%
   * - all rows
     - 606,778
     - 54.6%
     -

No region starts above the budget of about 60% (design review R5), and the
west part of the middle band sits exactly on it. After tie cells and repair
the rows hold 340,711 um2 (56.2%), and the west band reaches 60.4%.

Global route
------------

The route fails as revision A's does, with almost the same overflow::

    met1            122856        116934           95.18%             9 /  2 / 21419
    met2            124429        130747          105.08%             2 / 15 / 30617
    met3            134824         86867           64.43%            11 /  1 / 7164
    met4             88312         44887           50.83%             2 /  6 / 6258
    Total           470421        379435           80.66%            24 / 24 / 65458
    [INFO GRT-0018] Total wirelength: 3751992 um

The rows run at 94.5% on met1 and 91.9% on met2, and 91% of the overflow
lies over the macros, as in revision A. Revision B routes its rows no worse
than A. It loses only the unused north strip, where A's router had found
some room (met1 at 61% there), so the GCells outside the rows fill to 76%.

The placement has the same cell density as A's because revision A leaves
its north strip without rows, so the failure is not caused by the lost
strip. To see whether more area alone would cure it, we placed revision B
at lower starting utilizations in a scratch build and routed each once
without extra iterations:

.. list-table::
   :header-rows: 1

   * - Starting utilization
     - Core (um)
     - Row density after placement
     - Overflow, first pass
   * - 40% (the outline)
     - 2,178 x 1,368
     - 56.2%
     - 59,734
   * - 33%
     - 2,235 x 1,404
     - 44.5%
     - 47,150
   * - 28%
     - 2,291 x 1,444
     - 36.3%
     - 35,339

At 28% the cells of the south strip are only 42% dense, yet its horizontal
use is still 100 to 121% from x = 400 to 1,400 um, under ``F0`` and ``F1``,
while the north strip has room (43 to 94%). The overflow there still lies
over ``F0`` and ``F1`` (15,374 of 35,339), ``B0``, ``B5`` and ``B1``. The
outline is therefore not confirmed, and a larger outline is not the fix: the
arrangement has to take traffic out of the south strip, where the pins of
six macros and the butterfly datapath meet.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Cell area (um2)
   * - placement
     - +1.076
     - 0
     - +0.139
     - not run
     - 340,711
   * - global route
     - -1.466
     - -10.442
     - +0.139
     - 65,458
     - 340,711

The worst setup path at global route ends in the re-despreader's rotator
(-1.47 ns), and ``F1``'s inputs see slews up to 4.7 ns, both from detours.

Not checked: the clock tree and scan stitching on revision B, antenna
repair, detailed routing, and any other macro arrangement.
