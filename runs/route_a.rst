Revision A through the tree to routing, new arrangement
=======================================================

Runs: ``make place``, ``make build/a/5_1_scan.odb``, ``make cts``, ``make
groute`` and ``make route`` on the flow of commits ``e546fe9`` to
``7b194a4``, four threads up to global route and twelve for the detailed
route. Timing is at ss_100C_1v60 with estimated or global-route parasitics,
hold at ff_n40C_1v95.

Placement, scan and tree
------------------------

The stages before routing ran without change to their own scripts on the
new arrangement, apart from the trunk and tap positions of the clock tree,
which follow the macros by query. The scan shift simulation passes on the
stitched netlist (8 chains, 4,975 flip-flops, 4 lockups). The designed tree
meets the specification's limits with estimated parasitics::

    corner ss_100C_1v60: 4988 sinks, insertion 2.707 ns, earliest 2.478 ns, skew 0.229 ns
    corner tt_025C_1v80: 4988 sinks, insertion 1.535 ns, earliest 1.392 ns, skew 0.143 ns
    corner ff_n40C_1v95: 4988 sinks, insertion 1.052 ns, earliest 0.951 ns, skew 0.101 ns

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Cell area (um2)
   * - placement, ideal clocks
     - +1.088
     - +0.139
     - 351,108
   * - tree, setup repair at ss, hold repair at ff
     - +0.222
     - +0.101
     - 369,889

Global route
------------

With the layer adjustments of the arrangement trials (0.2, 0.2, 0, 0) and 50
congestion iterations::

    met1            222888        115185           51.68%             2 /  1 / 224
    met2            196532        111287           56.63%             1 /  3 / 1279
    met3            184735         72537           39.27%             3 /  1 / 236
    met4            125104         29145           23.30%             0 /  2 / 124
    Total           729259        328154           45.00%             6 /  7 / 1863

The worst setup slack on global-route parasitics is -0.669 ns (TNS -2.495 ns,
hold at ss +0.296 ns). The overflow
is single tracks in scattered GCells, 0.5% of the demand, with hot spots at
the south mouth of the channel between ``F0`` and ``B5`` (where ``B2``'s and
``B5``'s address pins, the crossing nets and the south strip meet) and at
``F1``'s north-east corner. Routes that meet a full GCell there detour far,
some across ``B5``, which is where most of the overflow is counted.

Three things cost more time than they gained, and the flow was changed
after each:

- A repair on global-route parasitics (``repair_design``, then
  ``repair_timing``), with the incremental route of each moved cell's nets,
  had not ended after 20 minutes in the incremental route. Timing and slew
  are now repaired in the ECO stages on extracted parasitics.
- Antenna repair found 940 nets over the ratio, inserted 2,793 diodes (the
  SRAM inputs now state their gate area) and rerouted 2,659 nets. Each
  reroute takes the full congestion search, about four minutes, and five
  rounds had not ended after 30 minutes, nor one round after 25. The
  global route stage now leaves antennas alone (``ANTENNA_ITERATIONS = 0``),
  and the detailed route stage's antenna rounds are also off
  (``ANTENNA_ROUNDS = 0``) while the route itself does not converge, so the
  940 nets stay unrepaired and ``antenna`` stays open.
- A detailed route trial on an earlier global route of this arrangement
  (overflow 1,863, eight threads) went from 57,242 markers after the first
  round to 48,795 and 46,248 after the next two, far slower than a route
  with room. The stage is capped at six rounds, so that it ends with its
  markers listed.

Detailed route
--------------

``make route`` on this global route, twelve threads, capped at six rounds.
The router's marker count after each round::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 57671 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 51442 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 100% with 46888 violations.

Each round takes eight to ten minutes, and the count falls by about a tenth
a round, as in the trial. If that rate held, a few hundred markers would
take some 50 rounds, about seven hours, and the last markers of a crowded
route usually fall more slowly than that. The congestion that the global route reports as
1,863 single tracks is in fact far larger at the detailed level, where pin
access and the met1 rails take their share, so the arrangement still has to
give the strips more room (or the netlist fewer cells) before a clean route
is possible. The stage had not ended when this record was written, so there
is no ``8_route.odb`` yet.

Not run to an end in this session: the detailed route of the committed flow,
the ECO stages, fill, the GDS and the whole sign-off run.
