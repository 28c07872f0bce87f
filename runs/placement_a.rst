Revision A placement
====================

Runs: ``make place`` on the netlist of commit ``28dfe42`` (``N_HYP = 8``),
flow of commit ``7fbdb7c``, four threads. Timing at ss_100C_1v60 with ideal
clocks, 5% derates (10% on the SRAMs, which have a typical view only) and
0.4 ns setup uncertainty.

First attempts
--------------

The global placer diverged with its default grid of 512 bins: wire length
grew twentyfold over a few hundred iterations. It converges with 256 bins.

The first complete run stopped in the grid check after repair::

    [WARNING PSM-0039] Unconnected instance wire6019/VPWR at location (417.698um, 445.836um).
    [ERROR PSM-0069] Check connectivity failed on VPWR.

Buffers that repair inserts get no supply connection of their own, so the
stage now runs ``global_connect`` after each repair, and the check stands.

Density
-------

At a target density of 0.72 the west part of the middle band started at
64.2% and ended at 66.7%, over the budget of about 60% (design review R5),
while the north gaps started at 28% and 17%. The placer filled the region
next to the estimator's macros to its target and left the gaps beside the
north row almost empty. A target of 0.62 spreads the same cells into the
gaps.

.. list-table::
   :header-rows: 1

   * - Density target
     - Middle band west, start
     - North gaps, start
     - Worst setup slack
     - Hold slack
   * - 0.72
     - 64.2%
     - 28.0%, 16.7%
     - +1.135 ns
     - +0.132 ns
   * - 0.62
     - 60.4%
     - 52.2%, 47.4%
     - +1.311 ns
     - +0.138 ns

The worst setup paths run from the re-despreader's ``decision_set`` register
into its discriminator's squarer (+1.31 ns), through a buffer tree of 51 and
19 loads that repair built for the select. No path needed an RTL change.

Not checked here: congestion beyond the placer's overflow (0.19 in its last
timing-driven pass), any clock tree, and revision B.
