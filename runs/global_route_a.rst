Revision A global route
=======================

Run: ``make groute`` at commit ``cc3ca70``, from ``build/a/5_place.odb``
(``GROUTE_INPUT = 5_place``, ideal clocks), four threads, signals and clocks
on met1 to met4, 50 extra congestion iterations. Layer adjustments are 0.45,
0.35, 0.1 and 0.1 on met1 to met4, the set that the kit's notes give for a
flat block with SRAMs, and they are set in the route script only. Timing is
at ss_100C_1v60 with global-route parasitics.

Result
------

The route does not close. After 14 minutes the router reports::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            161177        118083           73.26%             6 /  2 / 20529
    met2            156252        128395           82.17%             2 / 10 / 30089
    met3            165544         88315           53.35%            11 /  2 / 8280
    met4            111291         45959           41.30%             1 /  4 / 6307
    Total           594264        380752           64.07%            20 / 18 / 65205
    [INFO GRT-0018] Total wirelength: 3736094 um
    Error: global_route.tcl, 175 global route leaves an overflow of 65205

The stage keeps the database as ``7_groute_failed.odb``. Its GCell table
(``reports/7_groute_congestion.txt``) puts 91% of the overflow over the
SRAMs, where met1 to met4 are obstructed and the capacity is zero::

    region     layer     tracks       used    use%  overflown  overflow
    rows       met1      238206     225323   94.6%        679       970
    rows       met2      176100     162255   92.1%        914      1417
    macros     met1     1048180    1061350  101.3%      14599     19474
    macros     met2      774900     800770  103.3%      21106     28595

Diagnosis
---------

The rows themselves are full, and the router pushes routes straight across
the macros because every detour is full too. We split the rows of a
0-iteration route by floorplan region: horizontal use (met1 and met3) in the
south strip is 100 to 119% from x = 400 to 2,000 um, highest under the east
end of ``F0``, and the north strip reaches 105 to 111% in places. The gaps
and channels run at 92 to 96% on met2. The overflow over
the macros lies mostly on ``F0``, ``F1``, ``B1`` and ``B5``, deep inside
them, not along their pin edges. A typical net, a buffer in the south strip
driving an ``F1`` input 730 um east, is routed up into ``F0``, across
``F0`` and ``F1`` at y = 560 um and back down.

The cause is the demand, not the channel mouths. The nets of the placement
have 1.73 m of half-perimeter length, and 3,874 nets longer than 100 um
carry 68% of it. All of that traffic, together with the pins of six macros
(the south row faces the strip from below, ``F0``, ``F1`` and ``B5`` from
above), must run in two strips of 59 um and the channels, which also hold
cells at 48 to 63%.

Attempts
--------

Each attempt below was judged at global route. Figures with 0 iterations
come from the router's first pass, which is enough to rank them.

.. list-table::
   :header-rows: 1

   * - Variant
     - Iterations
     - Overflow
     - Wire length (m)
   * - adjustments 0.6, 0.45, 0.2, 0.15 (the tile set)
     - 0 / 30
     - 75,714 / 85,545
     - 2.58 / 3.71
   * - adjustments 0.45, 0.35, 0.1, 0.1 (the stage)
     - 0 / 5 / 50
     - 58,434 / 52,611 / 65,205
     - 2.56 / 3.09 / 3.74
   * - no adjustment
     - 0 / 50
     - 31,232 / 18,906
     - 2.52 / 3.69
   * - soft blockages over the eight channel mouths, placed again
     - 0
     - 58,611
     - 2.55
   * - routability-driven global placement
     - 0
     - 67,926
     - 2.72
   * - south strip held to 38% by a partial blockage
     - placement failed (DPL-0036)
     -
     -
   * - after the clock tree (``6_cts``)
     - 0
     - 61,419
     - 2.64

Keeping cells out of the mouths changes nothing, and routability-driven
placement makes it worse, since every region is already near its target.
Holding the south strip down leaves the rest too full to legalize. Without
any adjustment the overflow is still 18,906, and it leaves detailed routing
no margin, so it is no way out. More iterations lengthen the wires by half
without clearing the overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Cell area (um2)
   * - placement (before)
     - +1.311
     - 0
     - +0.138
     - not run
     - 340,980
   * - global route (after)
     - -0.578
     - -8.964
     - +0.138
     - 65,205
     - 340,980

The setup loss comes from the detours. The worst paths end in the
re-despreader's correlators (-0.58 ns), and ``F1``'s data inputs see slews
up to 5.3 ns against the 0.75 ns limit.

The fix is outside routing and placement settings. The arrangement has to
carry less wire through the south strip, and the revision B trial shows
that a larger outline alone does not do it. We did not change the floorplan.

Not checked: antenna repair (it runs only on a route without overflow),
detailed routing, hold at the fast corner, and a floorplan with other macro
orientations.
