Run r2 to sign-off: slew at the strips' detours, and the slew ECO's route
=========================================================================

This record follows :doc:`closure_h`. Run r2, ``make signoff`` from an empty
build folder on the fixed RTL, had stopped in revision B's antenna stage. It
went on from there in the same clone and build folder, and reached sign-off
of both revisions.

How the run was made
--------------------

Run r2 started at commit ``acddee2`` and built every stage up to revision
B's antenna stage. Its clone was then brought to ``ace333e`` and later to
``626e285``, and ``make signoff`` went on. The flow's stamps hash the
content of each stage's scripts, settings and inputs, so a stage runs again
only when one of these changed. Between ``acddee2`` and ``626e285`` only
two files of ``flow/``, ``scripts/``, ``signoff/``, ``rtl/``, ``tb/`` and the
Makefile changed: the slew ECO's script (``9ceca87``, ``626e285``), which
had not yet run, and the pending list, which sign-off read at ``626e285``. The
result is therefore the build that a clean checkout of ``626e285`` gives at
the same thread counts, but it was not made from one: the stages up to the
antenna stage ran on ``acddee2``. No release is made from it.

Revision B after the detailed route
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - antenna repair on the route
     - 561 nets over the ratio, then 16, 3 and 0 after three rounds
   * - last ECO (sizing, reset delay cells), ss_100C_1v60
     - setup -0.301 ns (after the antenna diodes) to -0.025 ns; 37 slew or
       capacitance misses before and after
   * - slew ECO
     - one round: 44 nets planned (13 resized, 31 split), 88 nets routed
       again; 119 misses and setup -0.442 ns after it, so the stage dropped
       its result and passed the last ECO's database on
   * - fast hold ECO (shift, ff_n40C_1v95)
     - +0.078 ns, nothing to do

Revision A was grown from revision B's final database: the die grown 81.10
um north, 35 north pins moved up with the edge, 34 diodes, router markers 0,
no net over the antenna ratio (``build/a/reports/8_8_grow.txt``).

The routed tree, own report on the final database with the hand-off SPEF of
each corner (revision B; revision A's tree is the same)::

    corner ss_100C_1v60: 4998 sinks, insertion 3.366 ns, earliest 2.919 ns, skew 0.447 ns
    corner tt_025C_1v80: 4998 sinks, insertion 1.909 ns, earliest 1.655 ns, skew 0.254 ns
    corner ff_n40C_1v95: 4998 sinks, insertion 1.282 ns, earliest 1.112 ns, skew 0.170 ns

All three corners are within the specification's 3.5 ns and 0.7 ns. The
clock pin slew is at most 0.156 ns at ss.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/despreader.toml -D revision=a``
and then ``-D revision=b``, each followed by the project's own checks.

Revision A::

    FAIL  electrical   13 of 19 items passed
    FAIL  slack        35 of 36 items passed
    OPEN  goals        1 of 2 items passed
    FAIL  record       11 of 16 items passed
    SIGNOFF FAIL despreader-a (not signed off): 25 passed; failed: slack, electrical, record; open: goals;
      not applicable: lock, frozen, rebuilt, levels, faults

Revision B, whose ``[frozen]`` table starts from revision A's final
database::

    FAIL  electrical   13 of 19 items passed
    FAIL  slack        35 of 36 items passed
    PASS  frozen       5 of 5 items passed
    OPEN  goals        1 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL despreader-b (not signed off): 26 passed; failed: slack, electrical, record; open: goals;
      not applicable: lock, rebuilt, levels, faults

The two revisions fail on the same items with the same figures: revision A
is revision B's final database with the north strip added, and no path or
slew in the list runs through the strip.

DRC, antenna, routing, LVS, equivalence, the gate-level bench, clocks (clock
slew 96.5 ps in revision A), static IR drop (0.42%) and power (115.3 mW at
the workload) passed. The record check compared the figures with
``runs/signoff.csv``, whose rows were those of revision A's run at the 30%
outline (:doc:`closure_f`) and had none for revision B. Sign-off was then
run once more on each revision with ``--record`` (``--out
build/signoff/rec-a`` and ``rec-b``), which gave the same verdicts with the
record check not applicable, and wrote this run's figures to
``runs/signoff.csv``. The lock check reads N/A in a clone that has no
locked limits beside it.

Setup
~~~~~

One endpoint misses at ss_100C_1v60 in function mode, by 0.025 ns::

    redespreader.discriminator.step[2]_reg/Q to redespreader.discriminator.product[21]_reg/D
    clock network delay 3.148 ns at launch, 2.929 ns at capture, pessimism removal 0.148 ns
    wire15151/X (buf_16, 0.238 pF) to wire15150/X (buf_16): 0.822 ns

The last ECO sizes cells only; its repair ended at +0.013 ns on its own
estimate of the rerouted nets, and the route and extraction took that to
-0.025 ns. The path's largest step is a long repeater net (about 0.55 ns of
the 0.822 ns between the two buf_16 outputs is wire) and 0.22 ns of clock skew between two leaves of the
re-despreader's gated clock.

Slew
~~~~

38 pins over 0.75 ns at ss_100C_1v60, 13 at tt_025C_1v80 and 6 at
ff_n40C_1v95, in each revision and each mode. Capacitance passed. The worst
at ss:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew (ns)
   * - B0 ``din0[28]``
     - 2.863
   * - F1 ``din0[17]``
     - 2.294
   * - ``wire13952/A``
     - 2.283
   * - F1 ``din0[18]``
     - 1.925
   * - B0 ``din0[14]``
     - 1.847
   * - B1 ``din0[29]``
     - 1.521
   * - ``wire15379/A``, ``wire15126/A``, ``wire15141/A``
     - 1.198 to 1.412
   * - ``m_axis_tdata[15]``, ``m_axis_tdata[11]``, ``m_axis_tdata[0]``
     - 0.949 to 1.146

The scan outputs of run h are off the list on this route. Each of the worst
nets has a buf_16 driver and a route two to five times its straight
distance, most of it on met1 and met2 (0.89 ohm/um at minimum width against
0.16 on met3 and met4). B0's ``din0[28]`` pin stands on B0's north edge at
(395, 435); its driver stands at (742, 588), 500 um away along x and y. The
route (2,591 um: 1,038 on met1, 1,165 on met2) runs east to the B0/B1 gap,
down the gap to the die's south margin, 765 um west along the margin on
met1, up the west channel on met2, and east along the strip above B0 to the
pin. The direct way, 350 um west along the strip between B0 and F1, was
full in the global route, which gave this detour as its guide. These are
the strips whose height the route needs and the outline does not give
(:doc:`outline_b`, :doc:`route_demand`).

The slew ECO
------------

The slew ECO's first round had stopped on DRT-0352 ("Input route guides
are congested") in run h. A trial of the stage on run r2's shift ECO
database showed why: the detailed router refuses all guides as soon as one
guide carries the global router's congestion mark, and the incremental
global route marks those that it leaves over capacity. The trial's plan
also put 28 of its split buffers in the die's south margin under the bottom
macros, off the rows, and the legalizer carried them up to 462 um (130 um on
average) from their wires.

Commit ``626e285`` changes the stage: a split buffer goes to the nearest
place on a row, the guides lose the congestion mark before the detailed
route, which then settles the overflow by rip-up and reroute, and a round
whose route leaves a router marker ends the stage. In run r2 the stage's
round then routed to 0 markers and left no net over the antenna ratio, but
with 119 misses against 37 and setup at -0.442 ns, so the stage dropped it.
Its 25 buffers were moved 6,812 um onto rows in all, 272 um each on average:
the middle of a detour along the south margin lies under B0, B1 or B2, so
the nearest row is a channel or gap up to 340 um away.

A second finding explains why rerouted nets come out worse. In a new
OpenROAD session the incremental global route starts from an empty grid: it
does not load the routes of the nets that it does not touch. A test on run
r2's final database, one buffer inserted on B0's ``din0[28]`` net::

    [INFO GRT-0009] rerouting 2 nets.
    Total           478024            81            0.02%             0 /  0 /  0
    net15380: 15 guides, bbox 393 434 745 621

The whole design's demand reads 81 tracks, the two nets' own. The new guide
runs straight through the strip that the first global route found full, and
the detailed router has to find its own way round, on whatever layers are
free near the pins. Every ECO stage of the flow works this way (setup, hold,
last, slew); the setup and last ECOs change few nets and routed well, the
slew ECO changes 88 at once in the fullest strips.

Fewer nets a round
------------------

The count of pins over the limit hides what a round does. A trial of the
stage on run r2's last ECO database with only the 12 worst nets in its
round (``ECO_SLEW_MARGIN=-0.4``, one round) read, on the round's extraction:

.. list-table::
   :header-rows: 1

   * - 
     - Pins over 0.75 ns (diodes among them)
     - Slew over the limit, summed (ns)
     - Worst (ns)
     - Setup (ns)
   * - before
     - 37 (4)
     - 13.26
     - 2.86
     - -0.025
   * - after one round of 12 nets
     - 56 (26)
     - 6.81
     - 1.39
     - -0.073

B0's ``din0[28]``, ``din0[14]``, B1's ``din0[29]`` and ``wire13952/A`` left
the list, and F1's ``din0[17]`` went from 2.29 to 1.15 ns. The count rose
because the antenna repair of the round put 22 diodes on two nets of the
re-despreader that were already over the limit (0.86 ns), and each diode
is a pin. The stage judged by the count and dropped the round.

Commit ``83f0cda`` changes the stage accordingly:

- a round takes at most ``ECO_SLEW_MAX_NETS`` (12) nets, the worst first;
- rounds and the result are judged by the slew over the limit summed over
  the pins, and by the count of capacitance misses, not by the count of
  pins;
- each round's database is filled and checked, and when a later round's
  route stops, the last complete round is judged and kept;
- the stage runs before the last ECO (``8_5_eco_slew``, then
  ``8_6_eco_last``), which sizes cells for the setup that the splits cost,
  and may lose up to ``ECO_SLEW_SETUP_LOSS_NS`` (0.15 ns) of setup where
  setup ends below zero.

The changed stage order was tried by hand on run r2's antenna-stage
database (``8_4_antenna``), with the stage's script as it stood before the
third point (a worse round still ended the stage on its own figures):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Pins over (diodes)
     - Slew over the limit (ns)
   * - antenna stage's database
     - -0.301
     - 37
     - 13.24
   * - slew ECO round 1 (12 nets)
     - -0.313
     - 57
     - 11.04
   * - round 2 (12 nets)
     - -0.421
     - 19
     - 1.94
   * - round 3 (12 nets)
     - -0.557
     - 17
     - 3.12
   * - last ECO on round 2's database
     - -0.032
     - 19 (4)
     - 1.94, worst 1.20 (a split buffer's input)
   * - run r2 as built (last ECO, then the slew ECO dropped)
     - -0.025
     - 37 (4)
     - 13.24, worst 2.86

Round 3 made things worse, and the script of that trial then judged round
3 and dropped all three rounds; the stage now keeps round 2 in such a
case. The last ECO took setup from -0.421 to -0.032 ns on round 2's
database, about where it ends in run r2 (-0.025 ns), with a seventh of the
slew over the limit. The hand trial is not the flow's run: the stages after
it (fast hold ECO, revision A's growth, sign-off) did not run on it, and
the last ECO's setup miss remains. The stage's final script ran once by hand
on run r2's last ECO database with one round (``ECO_SLEW_ROUNDS=1``): it
kept round 1 (setup -0.073 ns, 6.81 ns over the limit against 13.24) and
wrote the round's filled database as its own; a later round that stops or
worsens was not exercised.

The global route's layer split
------------------------------

Run r2's global route puts 113,735 tracks of vertical demand on met2 (44.8%
of its capacity) and 25,492 on met4 (15.8%). Long vertical wires so stay on
the resistive layer. Two kinds of trial of the global route stage on run
r2's tree (``flow/scripts/global_route.tcl`` with one change each, not
committed), judged at the global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Wire (m)
     - met2 / met4 demand
     - Misses after repair
     - Setup after repair (ns)
   * - run r2 as built
     - 92
     - 3.32
     - 113,735 / 25,492
     - 41
     - -2.189
   * - ``-resistance_aware`` (alone, and with ``-critical_nets_percentage 10``)
     - 68
     - 3.32
     - 113,725 / 25,502
     - 56
     - -2.249
   * - met2 adjustment 0.5 (0.2 in the flow)
     - 156
     - 3.48
     - 92,520 / 51,997
     - 60
     - -2.133
   * - met1 0.4 and met2 0.5
     - 1,933
     - 3.78
     - 106,480 / 58,504
     - not waited for
     - not waited for

The resistance-aware option changed neither the layer split nor the
misses. Taking met2's capacity down moves long vertical wires to met4, at
the cost of overflow and wire. Neither trial went on to a detailed route.

What is open
------------

- Slew: 38 pins at ss in each revision, from routes that
  detour round the bottom macros through the die's margin because the
  strips are full. A repair must reach the route's layers or the strips'
  room: the detours' long vertical runs on met2, the ECO's global route
  that does not see the existing routes, and, at the cause, the strip
  height of :doc:`outline_b`. One test with ``read_guides`` (a guide
  file written from the database's 321,472 guides, then the same buffer on
  ``din0[28]``'s net) read the routes (3.19 m, 50,050 nets), but the
  incremental route's report still showed only the new nets' 81 tracks of
  demand and the new guide still went straight. That test did not set the
  flow's global-route grid and layer adjustments in full, so it does not
  settle whether an ECO session can be given the existing demand.
- Metal density: sign-off's DRC notes that density was not checked; the
  flow lays no metal fill and the configuration does not ask for the kit's
  density rules.
- Setup -0.025 ns at ss in function mode, one endpoint.
- The slew ECO's order and rounds of ``83f0cda`` were tried by hand on run
  r2's databases only (section *Fewer nets a round*); no ``make signoff``
  has run with them. The next whole run is the test of this change, and
  the release run must come after it.
- Utilization and die area as in :doc:`closure_g`.
