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

``make route`` on the same global route (overflow 1,863), twelve threads, at
first capped at 40 rounds. The router's own count after each round
(``DRT-0199``)::

    round 0  63,792     round 4  16,743
    round 1  51,442     round 5  13,357
    round 2  46,899     round 6  11,769
    round 3  24,822

Rounds 0 to 2 reroute every net and changed little, which is what an earlier
record of this route took for the trend. From round 3 the router rips up only
around markers, and the count halved, but the fall then slowed to a third,
a fifth and an eighth a round, at 10 to 13 minutes a round. At that rate
the route would not be clean within the session, so it was stopped during
round 7, and the stage now ends after a fixed number of rounds
(``ROUTE_END_ITERATION``) with its markers listed. Four fifths of the markers
are met1 shorts and spacing. A map of a two-round route's 19,899 markers
(``scripts/route_markers.py``, 40 um bins) shows them spread over every
strip, the gaps and the band between ``F1`` and ``F0``, with the densest bins
in the south strip under ``F0``, so the fault is the routing demand of the
strips as a whole and not one hot spot::

    19899 markers
         8559  Short on met1
         7559  Metal Spacing on met1
         1150  Short on met2
         1145  Metal Spacing on met2
          824  Metal Spacing on met3

Raising the global router's layer adjustments to move wire from met1 to
met3 and met4 overflowed the global route instead (same placement, 50
congestion rounds, 15 to 17 minutes each):

.. list-table::
   :header-rows: 1

   * - Adjustment, met1 to met4
     - Overflow
     - met1 / met2 / met3 / met4
   * - 0.2, 0.2, 0, 0 (flow)
     - 1,863
     - 224 / 1,279 / 236 / 124
   * - 0.5, 0.3, 0, 0
     - 11,056
     - 3,307 / 6,236 / 1,024 / 489
   * - 0.45, 0.35, 0.1, 0
     - 14,425
     - 4,440 / 7,943 / 1,181 / 861
   * - 0.6, 0.45, 0.2, 0.15
     - 34,133
     - 11,441 / 15,771 / 4,127 / 2,794

The free area is fixed by the 40% starting utilization, and the macros block
met1 to met4 over three quarters of the core, so every wire between units
and macros runs in 0.79 mm2 of rows. The placed netlist has 1.83 m of
half-perimeter wire, a third of it in 761 nets of over 500 um (macro data
and address buses and the buffered nets between units). The cure has to
lower that demand or give the strips more tracks, and was not found in this
session.

Outline at 30% starting utilization
-----------------------------------

Runs: ``make groute`` from synthesis with ``CORE_UTILIZATION`` at 30 and 35
(two threads), on the flow of commit ``dc197bc``, then ``make route`` at 30%.
Everything but the outline is the flow as committed; the macros, pins,
regions and the clock trunk follow the outline by query. At 30% the core is
2,266.42 x 1,509.60 um and the rows hold 930,047 um2, against 755,607 um2 at
40%. The global route is a different picture:

.. list-table::
   :header-rows: 1

   * - Starting utilization
     - Overflow
     - met1 / met2 / met3 / met4 use
     - Setup at global route
   * - 40%
     - 1,863
     - 51.7 / 56.6 / 39.3 / 23.3%
     - -0.669 ns
   * - 35%
     - 459
     - 42.1 / 43.5 / 34.6 / 17.7%
     - not taken
   * - 30%
     - 95
     - 36.1 / 37.6 / 31.3 / 16.6%
     - -1.210 ns

The detailed route at 30%, however, started much like the one at 40%::

    round 0  54,170     (40%: 63,792)
    round 1  40,988     (40%: 51,442)
    round 2  38,621     (40%: 46,899)
    round 3  about 23,700 at 90% of the round  (40%: 24,822)

So the markers are not a shortage of tracks between the macros, which the
global route now has in plenty, but the pin access of cells packed closely:
the placement picture shows the logic packed into the west half at the
density target of 0.62, with the east ends of the strips nearly empty, and
four fifths of the markers are met1 shorts of 0.14 um between neighbouring
nets at via landings. The flow kept the 30% outline, and the detailed route was capped at
five rounds so that the whole pass to a sign-off run completed on it
(10,927 markers after round 4).

Placement density 0.40
----------------------

Runs: scratch builds on the flow of commit ``3e15a6f`` with its synthesis,
floorplan, pins and power grid, two threads for placement and the tree; only
the settings named below differ. The marker map of the capped route put
nearly all of its 10,927 markers in the band between F1 and F0 and the south
strip west of x = 1,750 um, where the placer had packed the logic (54.3% of
the band's rows, against 35.3% over all rows); the east ends of the strips
and the channels between B1, B2, B3 and B4 held almost no cells. The
minimum feasible density is 0.37, so a target of 0.40 leaves the placer
little room to pack:

.. list-table::
   :header-rows: 1

   * - Trial
     - Band F1-F0 at the start
     - Global route
     - Setup at global route
     - Detailed route
   * - 30%, density 0.62 (the flow)
     - 54.3%
     - overflow 95
     - -1.210 ns
     - 54,170 after round 0; 10,927 after round 4 (capped)
   * - 30%, density 0.45
     - 40.5%
     - overflow 85
     - +0.141 ns
     - 44,016 after round 0 (stopped)
   * - 30%, density 0.40
     - 36.6%
     - overflow 114
     - +0.199 ns
     - 0 after round 14
   * - 30%, density 0.40, adjustments 0.45, 0.35, 0.1, 0.1
     - 36.6%
     - overflow 3,583 (stage failed)
     - not taken
     - not run
   * - 40%, density 0.52
     - not taken
     - overflow 3,407 (stage failed)
     - not taken
     - not run

The detailed route at density 0.40 (eight threads) ran::

    round  0      1      2     3     4     5    6    7    8    9   10  11  12  13  14
    markers 42,829 28,449 25,882 6,681 2,106 1,130 650 455 389 320 117  66  20  20   0

in 34 minutes of elapsed time, with 2,402,663 um of wire and 354,107 vias.
The setup slack at global route also improved, since the packed band had
long nets out to the macros on its edges. The flow now places at 0.40 and
routes to the router's own limit of 64 rounds, which stops once the route is
clean.

At 40% starting utilization, density 0.52 (the minimum feasible there is
about 0.49) still overflows by 3,407 at global route, 2,250 of it on met2:
the strips between the macro rows are too narrow for the vertical demand at
that outline, so the outline stays at 30%. The higher layer adjustments
leave met3 and met4 half empty again, as in the trials recorded above.

Rehearsal on the clean route, and what it showed
------------------------------------------------

Runs: the ECO and antenna stages (``make antenna``) on the clean route of the
density-0.40 trial above, flow of commit ``3e15a6f`` with
``ECO_ROUTE_END_ITERATION`` at 64. Every stage ended with no router marker,
and the antenna stage left no net over the ratio (593 before it, 5 after its
first round, 0 after its second). The stage records::

    func mode, setup at ss_100C_1v60: -3.424 ns before, -14.477 ns after; slew or capacitance misses 6293 before, 1841 after
    func mode, hold at ff_n40C_1v95: -0.020 ns before, 0.075 ns after; slew or capacitance misses 178 before, 178 after
    shift mode, hold at ss_100C_1v60: -1.135 ns before, 0.055 ns after; slew or capacitance misses 1841 before, 1841 after

Three findings came from reading the paths of this route at the slow corner
with its extracted parasitics:

* Estimates against extraction. The global route had put setup at +0.199 ns
  and the tree at 2.771 ns of insertion and 0.253 ns of skew (clock pin
  slew 0.132 ns). Extracted, the clean route gave -3.424 ns, 6,293 slew and
  capacitance misses, and a tree of 3.943 ns, 1.501 ns of skew and 0.480 ns
  of clock pin slew (``scripts/clock_tree_report.tcl``). A fit of the
  extracted capacitance of 9,359 nets against their routed length on each
  layer (``signoff``'s rules, max corner, coupling included) gave 0.199,
  0.169, 0.239 and 0.185 fF/um on met1 to met4, where the technology LEF's
  figures are 0.078 to 0.086 fF/um. Every estimate in the flow (placement,
  tree, repair, global route) was thus short by a factor of two to three on
  wire capacitance. The flow now sets the fitted figures
  (``set_wire_estimates`` in ``flow/scripts/load.tcl``).
* Nets through the gaps between macros. One of the worst paths runs through
  ``control._4170_`` (nand2_1) in the gap between B0 and B1, driving
  0.457 pF and 7.3 ns of slew into a cell 424 um south of it in the same
  gap: the route left the gap, ran 700 um east, down the gap between B1 and
  B2 and back along the south edge. The gaps held logic at 30 to 35% of
  their rows. Soft placement blockages now keep the global placer out of
  the four gaps of the south and north rows.
* The setup ECO made the worst slack worse. It mended 4,452 of the slew
  misses, but a new buffer (``wire7102``, clkbuf_1) on the scan input of
  chain 3 drove 0.87 pF, and the worst setup slack fell to -14.477 ns. The
  ECO stage now keeps its input when the worst slack after it is lower than
  before.

Placement density and the blockages
-----------------------------------

Runs: ``make groute`` on the synthesis of commit ``f626d62`` (the packed
energy ring) with port buffers, two threads. With the density target at
0.40 the global placer ran on to overflow 0.099, and its last 60 iterations
lengthened the wires by a quarter (HPWL 2.26 m, against 1.72 m for the
trial above, whose placer had diverged near 0.13 and gone back to its best
iteration). It now stops at overflow 0.13 (``PLACE_OVERFLOW``). With the LEF's
wire capacitance still in the estimates:

.. list-table::
   :header-rows: 1

   * - Placement
     - Gaps between macros
     - Legalized HPWL
     - Global route overflow
     - Wire length
     - Setup at global route
   * - density 0.40, overflow target 0.10
     - open
     - 2,295,741 um
     - 943
     - 4,244,659 um
     - -1.105 ns
   * - density 0.40, overflow target 0.13
     - open (30 to 35% of their rows)
     - 1,795,891 um
     - 539
     - 3,326,145 um
     - -0.298 ns
   * - density 0.44, overflow target 0.13
     - blocked (0.1 to 4.8%)
     - 1,733,667 um
     - 47
     - 3,010,566 um
     - -0.197 ns

The flow takes the last row.

Clean route of revision A
-------------------------

Run: ``make route`` on the flow of commit ``0089ab5`` (fitted wire estimates,
trunk repeaters, density 0.44 with the gaps blocked, placer stopped at
overflow 0.13), twelve threads. After the tree the setup slack at
ss_100C_1v60 was +0.014 ns and the hold slack +0.102 ns at ff_n40C_1v95,
both on placement estimates. The global route overflowed by 164 (met3 95,
met2 56), with setup at -3.003 ns (TNS -275.97 ns) on its own parasitics.
The detailed route ran::

    round   0      1      2     3     4     5     6    7    8    9   10  11  12  13  14  15  16  17  18  19  20
    markers 47,917 32,535 30,174 9,188 3,201 1,569 1,001 603  486  295 127  82  41  29  29  11  10  10   3   3   0

in 54 minutes, with 2,418,572 um of wire and 375,278 vias. Extracted with the
sign-off rules at ss_100C_1v60, the clean route has a worst setup slack of
-1.857 ns and 1,159 slew or capacitance misses, against -3.424 ns and 6,293
on the trial route of density 0.40 with the LEF's estimates; the setup ECO
stage started from there.

The setup ECO stage on this route mended 476 of the 1,159 slew and
capacitance misses, but left the worst setup slack at -5.538 ns against
-1.857 ns before it, so the stage dropped it and passed the routed database
on unchanged (its record: ``build/a/reports/8_1_eco_setup.txt``). Its paths
were not read before the database was replaced; the rehearsal above showed
the same pattern, a new repair buffer on a long net. A trial of the tree
with the root beside the clock pin put two trunk repeaters under B0 (the
repeaters follow the branch east first) and raised the latest tap from
4.16 to 4.64 ns before balancing, so it was not taken.
