Both revisions at the 26% outline
=================================

This record follows ``make signoff`` for both revisions at the outline of
:doc:`outline_b` (26% starting utilization, aspect 1.43, the present
arrangement), on the RTL of the half-bin fix. It runs in a clone of the
repository with its own build folder, and was restarted four times on flow
faults that the first attempts showed.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - What stopped it
     - Fix
   * - ``9e7a5e9``
     - Revision B's sub-make took revision A's build folder and tree input
       from the environment, which the parent make had exported, and stopped
       for want of ``build/b/5_1_scan.odb``.
     - ``BUILD_DIR``, ``CTS_INPUT`` and ``GROUTE_INPUT`` are assigned, not
       defaulted (``329cccd``).
   * - ``329cccd``
     - The row gaps had been given new names for the macro places, and the
       placement's match on the old names made no soft blockage. Found on a
       trial at 30% (:doc:`third_arrangement`), whose global route
       overflowed by 1,812 with cells in the gaps at 23 to 36% density.
     - The match follows the names, and the placement stops unless it makes
       all four blockages (``59fb844``).
   * - ``59fb844``
     - Revision B's tree stage stopped in legalization on six wire buffers
       of the repair (DPL-0036). Revision A went on, and its global route
       read -9.2 ns of setup before its repair and -14.8 ns after it: the
       repair's legalization had been given a reach of 1.6 mm (``2ee8326``),
       and its buffers were moved that far.
     - Repair buffers move to the nearest row before legalization, with the
       default reach (``086f72c``, ``330d78c``).
   * - ``330d78c``
     - Revision A's global route still read -10.95 ns before its repair
       (overflow 118, wire 3.47 m): a placement repair buffer above ``B5``
       in the north strip drove 11 loads of the re-despreader below ``B5``
       in the south strip through 0.996 pF. At 26% revision A's strips
       were a third taller than revision B's, and the re-despreader spread
       into both. Revision B's global route overflowed by 493 with 4.02 m
       of wire, against 152 and 3.38 m in :doc:`outline_b` on the stitched
       netlist of the 30% build.
     - Revision A is revision B plus the north strip: the north row stands
       under revision B's north edge in both, and revision A's strip above
       it keeps no rows (``7bb7787``).

Revision A's own layout
-----------------------

Run: ``make signoff`` in a clean clone of ``9c89fd4`` with an empty build
folder, started 12:13 UTC on 2026-12-25 (the run of ``7bb7787``, which a
session end had stopped, was started again; the commits between changed
only the documentation and the picture rule). Both revisions went through
the tree stage and the global route as in the attempt of ``7bb7787``, and
the figures repeated exactly:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision A (own layout)
     - Revision B
   * - global route
     - overflow 770 (met1 227, met2 259, met3 192, met4 92), 3.39 m of
       wire; setup -2.208 ns before the route's repair, -1.397 ns after
     - overflow 157, 3.32 m; -1.825 ns, -1.430 ns after
   * - detailed route, markers after each pass
     - 54,735; 38,368; 36,068; 14,185; 6,313; 4,590; 3,775; 2,977; 2,480;
       2,188; 1,625, at about 8 minutes a pass and two busy threads of
       seven; stopped after eleven passes (2 h 12 min)
     - 52,136 to 0 in thirteen passes, 66 minutes at seven threads;
       2,569,363 um of wire

Revision A's overflow lies over two macros: 475 over ``F1``, at its
south-east corner where its address and data pins meet the south strip,
and 266 over ``B0`` (``scripts/route_demand.tcl`` on both global routes, by
the class of the net on the overflowed edge: ``ctrl`` 152, clock 89,
``bank`` 79 and estimator 57 over ``F1``; ``ctrl`` 92, other 94, clock 30
over ``B0``). Revision B's route has 16 over ``F1`` and 2 over ``B0``. The
two placements differ only in the placer's path (the same netlist, macro
places, pins below revision B's edge and row area; region densities within
two points of each other), and the global router, short of room at
``F1``'s corner, led guides through the macro, whose met1 and
met2 are wholly obstructed. The detailed route's markers stayed there:
after pass 8, 2,480 markers, most within 300 um of ``F1``'s south-east
corner, and 309 of them against ``F1``'s obstruction and 178 against
``B0``'s (``scripts/route_markers.py`` and the router's report).

Global-route congestion of revision A's own layout (left) and of revision
B (right), as ``flow/scripts/global_route.tcl`` draws it into
``reports/7_groute_congestion.png`` (copied from this run's build folder):
grey macros, green to red for the share of the tracks in use, magenta for
overflow. Revision A's overflow stands at ``F1``'s south-east corner and
over ``B0``'s north-west part.

.. image:: ../doc/figures/closure_g_congestion_a_own.png
   :width: 49%

.. image:: ../doc/figures/closure_g_congestion_b.png
   :width: 49%

So revision A is now built from revision B's layout, as the floorplan
intends (``86b4b21``, ``flow/scripts/grow_north.tcl``): revision B's last
ECO database, with the die and core grown north by the strip, the 35 burst
detector pins moved up with the edge at the same x and in the same order,
their nets routed again, and a diode beside each of the 34 gates that a
north input drives. A rehearsal on revision B's shift ECO database showed
why the diodes: with 81.1 um more met2 on each pin wire, seven inputs broke
met2's side-area ratio (425 against 400), and ``repair_antennas`` stopped
on that grown database with ``GRT-0228`` at the west edge, in the session
of the incremental route and in one of its own. With the diodes no north
net broke the ratio on the rehearsal, and the route ended with no marker.

Revision B through its stages
-----------------------------

The same run went on with revision B alone from its detailed route (its
sub-make kept running when the parent ``make signoff`` and revision A's
route were stopped). Figures from the stages' reports in ``build/b``, setup
at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision B
   * - tree stage (estimates)
     - setup +0.718 ns
   * - global route
     - overflow 157, 3.32 m; -1.825 ns, -1.430 ns after the repair
   * - detailed route
     - 0 markers after thirteen passes, 66 minutes at seven threads;
       2,569,363 um
   * - setup ECO
     - -0.438 to -0.055 ns; slew or capacitance misses 33 to 25
   * - hold ECO (func, ff_n40C_1v95)
     - -0.030 to +0.015 ns
   * - shift-mode hold ECO (ss_100C_1v60)
     - -0.602 to +0.022 ns
   * - antenna
     - 525 nets to 0 in three rounds (2,530 diodes), 65 minutes
   * - last ECO
     - -0.083 to +0.017 ns; 18 slew or capacitance misses before and after
   * - slew ECO
     - round 1: 23 nets (3 resized, 20 split), setup -0.323 ns, 54 misses;
       round 2: 15 nets (3 resized, 12 split), -0.820 ns, 53 misses.
       Each round's antenna repair put diodes along the split nets (94 on
       11 nets in round 1), and ``ANTENNA_22xx`` chains of 22 diodes then
       stood among the misses at 2.07 ns. The stage's guard drops a result
       whose setup is below zero and below its input's.

Sign-off of revision B's last ECO database
------------------------------------------

The slew ECO could not mend its input, so revision B's last ECO database
(``8_5_eco_last.odb``) was given to sign-off in a scratch clone of
``86b4b21``: ``flow/scripts/final.tcl`` with ``FINAL_INPUT=8_5_eco_last``,
the GDS stream, and ``signoff run signoff/despreader.toml -D revision=b
--out`` a folder of its own. This is not the ``make signoff`` record: the
slew and fast-corner hold ECOs are missing, and revision A's final
database, against which ``[frozen]`` judges, did not exist. It read:

- passed: design, size, bench, coverage, mutants, gatesim, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, antenna, power,
  ir, lvs, parasitics, corners, slack (all 36 items: setup and hold in
  both modes at every corner), sdc, constrained, exceptions;
- failed: electrical, slew at every corner (18 pins over at ss_100C_1v60,
  the worst ``estimator.fft_memory_1.macro/din0[13]`` at 5.692 ns and
  ``din0[27]`` at 4.233 ns against 0.75) and capacitance at
  ss_100C_1v60 (``sample_buffer.buffer_0.macro/dout0[29]``, 27.98 fF
  against 27.56); clocks, clock slew at tt_025C_1v80 (181.9 ps against 150
  at ``despreader_bank.dump[96]_reg/CLK``, 20 of 4,988 clock pins over);
  drc, one ``npc.2`` spacing marker at (1,084.76, 515.68) um, on the
  abutment of ``redespreader._29802_`` (``o21ai_1``) and
  ``redespreader._29247_`` (``and2_0``); the flow pads only the tie cell
  against this rule;
- failed as expected in this scratch run: goals (``die_area_um2``, 3.5521e6
  against at most 3.35e6, a pending row), frozen (no revision A final
  database), record (``runs/signoff.csv`` has no row for revision B yet);
- not applicable: lock (no lock in the scratch clone), rebuilt, levels,
  faults.

Its last line: ``SIGNOFF FAIL despreader-b (not signed off): 24 passed;
failed: frozen, drc, clocks, electrical, goals, record; not applicable:
lock, rebuilt, levels, faults``.

Figures of that run (``report.json``): setup slack +0.0169 ns (func,
ss_100C_1v60), hold slack +0.0424 ns (ff_n40C_1v95); 52,051 placed cells,
434,729 um2 of cell area, utilization 83.5% of the core with the macros;
2,562,814 um of wire, no router marker; static IR drop 0.41% (7.46 mV);
power 115.3 mW at the workload, 87.2 of it the macros' stated figures;
clock arrival 3.927 ns (``clk``) and 3.946 ns (``clk_lite``) at
ss_100C_1v60, 2.19 at tt_025C_1v80 and 1.46 at ff_n40C_1v95; sign-off's
clock skew figure 1.039 ns, port skew 0.246 ns, clock slew 181.9 ps. The
arrival at ss_100C_1v60 is over the 3.5 ns that the integration asks of
the tree, and sign-off's skew figure over 0.7 ns; the project's own tree
report (``scripts/clock_tree_report.tcl``) was not run on this database.

The cause of the worst slew: the net to ``F1``'s ``din0[13]`` runs from a
``buf_16`` at (542, 640) um, 60 um east of ``F1``, to the pin on ``F1``'s
south edge at (321, 580) um, but its route reaches 4,106 um to that load
(the slew ECO's plan, from the net's real route): the detailed route found
no way into ``F1``'s south pin edge nearby and led the net round the die.
``F1``'s data pins face the south strip, 144 um between ``B0``'s top and
``F1``'s bottom, which ``B0``'s data pins face too, and which carries the
west column's east-west traffic: the same corner where revision A's own
global route overflowed. The layout picture of that database
(``flow/scripts/picture.py``) shows such detours as wires in the die's
west, south and east margins:

.. image:: ../doc/figures/route_b_eco_last.png
   :width: 100%

Revision A grown from revision B's last ECO database
----------------------------------------------------

In the same scratch clone, ``flow/scripts/grow_north.tcl`` of ``88b5e32``
(revision B's antenna diodes are not taken for gates) grew revision B's
``8_5_eco_last.odb`` into revision A in 5.5 minutes at seven threads: 35
north pins moved up by 81.1 um, 34 diodes beside the gates of the north
inputs, no router marker, no net over the antenna ratio. A first try of
``86b4b21`` had put 78 diodes, since it took revision B's own antenna
diodes on those nets for gates. ``flow/scripts/final.tcl``, the GDS stream
and ``signoff run signoff/despreader.toml -D revision=a --out`` a folder of
its own followed, then ``--only frozen`` for revision B against that
database, and the abstracts of both (``scripts/write_abstract.tcl``)
compared by ``scripts/compare_abstracts.py``:

- revision A: ``SIGNOFF FAIL despreader-a (not signed off): 24 passed;
  failed: drc, clocks, electrical, goals, record; not applicable: lock,
  frozen, rebuilt, levels, faults``. The failures are revision B's, item
  for item (the same 18 slew pins, the worst 5.692 ns, the capacitance pin,
  the clock slew of 181.9 ps, the ``npc.2`` marker), with the die-area goal
  at 3.739e6 (a pending row) and the record, whose row in
  ``runs/signoff.csv`` is still revision A's at the 30% outline (cell area,
  core and die area, excepted endpoints and wire length differ). Setup
  +0.0166 ns, hold +0.0420 ns, LVS, routing, antenna, IR drop, equivalence
  and the function checks passed.
- revision B, ``--only frozen`` against that revision A: ``PASS frozen 5
  of 5 items passed`` (ports, logic, pins and pin order; "frozen.except
  allows 35 changes", the north pins).
- abstracts: ``pins compared: east 35, north 35, south 108, supply 2, west
  22``; ``abstract comparison: PASS (0 failures)``
  (``runs/closure_g_abstracts.txt``, its whole output).

So the north-strip stage keeps what the specification fixes between the
revisions, and revision A's open items are revision B's: closing revision
B closes both.

The whole run
-------------

The run of ``9c89fd4``, its clone brought to ``88b5e32`` for revision A's
stage, went on to the end by its make targets: revision B's slew ECO ran
four rounds (round 3: 14 nets, setup -2.017 ns, 27 misses; round 4: 10
nets, -1.893 ns, 26 misses) and its guard dropped the result and passed the
last ECO database on; the fast-corner shift hold ECO found +0.042 ns;
revision A was grown from revision B's ``8_7_eco_hold_fast.odb`` (34
diodes, no router marker); then ``make REVISION=a signoff_revision`` and
``make REVISION=b signoff_revision`` ran side by side (by hand, as the
``signoff`` target runs them one after the other). Their verdicts, as
printed:

- ``SIGNOFF FAIL despreader-a (not signed off): 24 passed; failed: drc,
  clocks, electrical, goals, record; not applicable: lock, frozen, rebuilt,
  levels, faults`` (setup +0.01674 ns, hold +0.04883 ns);
- ``SIGNOFF FAIL despreader-b (not signed off): 25 passed; failed: drc,
  clocks, electrical, goals, record; not applicable: lock, rebuilt, levels,
  faults``, with ``PASS frozen 5 of 5`` against revision A's final
  database.

The failures are those of the scratch runs above. The project's own checks
that follow each verdict (``own_checks``, the abstract comparison among
them) had not ended when this record was written.

What is open
------------

- Slew at ``F1``'s data inputs: the south strip west of the band, where
  ``F1``'s and ``B0``'s data pins face each other across 144 um, is where
  revision A's own global route overflowed and where revision B's detailed
  route led nets round the die. The cause is in the floorplan, not in the
  ECO: candidates for the next run, judged at global route on revision B,
  are ``F1`` turned so that its data pins face the band's logic rather
  than the strip, and a taller south strip at the west column.
- The slew ECO made its input worse here (18 misses to 54 and 53, setup to
  -0.82 ns): its antenna repair strung diodes along split nets, and its
  split buffers landed at the die's edge where the detoured routes run.
- Clock slew at tt_025C_1v80 on one bank leaf (20 pins at 181.9 ps against
  150): the last ECO's clock split serves only the ``clk_lite`` leaf
  named in ``ECO_LAST_CLOCK_LEAF``.
- One ``npc.2`` marker on an abutment of two logic cells.
- Clock arrival at ss_100C_1v60 of 3.93 ns against the 3.5 ns asked of
  the tree, and sign-off's skew figure of 1.04 ns against 0.7 ns.
- The record rows of both revisions in ``runs/signoff.csv`` wait for a run
  that passes.
