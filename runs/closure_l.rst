Run r6: both revisions on the reset mend
========================================

Run r6 is to lay out and sign off both revisions on the RTL of ``99419a2``
(:doc:`closure_k`), with revision B kept out of the south strip west of
``F1`` (``4e9b42a``). It is ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of ``41468b0``, started with trial t1's build folder copied in.
That folder held revision A through its stitched netlist (run r5, at
``99419a2``) and revision B through the shift-mode hold ECO (at
``4e9b42a``), and no commit after ``4e9b42a`` changes a stage's inputs.
``make`` compares each stage's stamp, the hashes of its inputs and its
settings, with the inputs now:

- revision A's placement stamp had gained the setting
  ``PLACE_SOUTH_WEST_BLOCKAGE`` (``0`` for revision A) at ``4e9b42a``, so
  revision A's placement ran again. It wrote the same database to the byte
  (the same SHA-256 as the one that the scan stage's stamp lists), so the
  scan stage, and with it the stitched netlist, kept its stamp;
- every stage of revision B up to the shift-mode hold ECO kept its stamp,
  and the run picked up at revision B's antenna stage.

So run r6 is trial t1 carried on, and the stages before the
antenna stage are those that :doc:`closure_k` describes (global route
overflow 153, detailed route clean after 29 passes, setup -0.172 ns and
hold -0.013 ns after the timing ECOs). It is not a run from an empty build
folder; each stage it kept was made by the committed flow from the same
inputs, and the flow runs at a fixed thread count (two threads, twelve in
the route and ECO stages), as a run from an empty folder would. The
antenna stage's first round repeated trial t1's figures (2,646 diodes,
17,152 markers after the first pass and 640 after the ninth). Run r6
reached revision B's slew ECO, which stopped twice on cells and nets that
the flow keeps. Both causes are mended, and on a third start the slew ECO
ran to its end; the last ECO's detailed route had not ended when the run
was stopped.

Antenna stage
-------------

``flow/scripts/antenna.tcl`` checks the routed database, puts in diodes
and routes again, three rounds at most (``ANTENNA_ROUNDS_ROUTED``):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio before
     - Diodes put in
     - Detailed route
     - Nets over after
   * - 1
     - 575
     - 2,676 (2,646, 29 and 1 in the repair's passes), and 8 jumpers
     - 17,152 markers after the first pass, 0 after the 40th; 86 min
     - 16
   * - 2
     - 16 (35 at the global router's own count)
     - 51
     - 2,935 after the first pass, 0 after the 42nd; 55 min
     - 6
   * - 3
     - 6
     - 15 (one net left over by the repair's own count)
     - 525 after the first pass, 0 after the 20th; 27 min
     - 2

The stage took 2 h 48 min at 12 threads (run r2's about 2 h 20 min at
seven). The two nets that it left over the ratio by OpenROAD's own check
are ``net13312`` (met1 side area 413.92 against 400) and
``sample_buffer.buffer_2.read_data[15]`` (met2, 404.13 against 400).
Sign-off's antenna check judges the final database; its verdict is below.

The slew ECO stopped on a kept cell
-----------------------------------

The slew ECO (``flow/scripts/eco_slew.tcl``) found setup at -0.289 ns at
ss_100C_1v60 on the antenna stage's extraction, with 108 slew or
capacitance misses and 25.13 ns of slew over the limit in all. Its first
round took the 12 worst nets (two buffers at the driver, one left as the
strongest of its kind, nine splits) and left setup at -0.235 ns, 103
misses and 22.10 ns over the limit. The second round's plan resized the
driver of one net from ``inv_1`` to ``inv_4``; that driver is an inverter
of the checker (``despreader_bank.hypothesis[2].correlator.rail[1].
accumulator.check[6].inverter``), which the flow keeps, and the database
refused the change::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance despreader_bank.hypothesis\[2\].correlator.rail\[1\].accumulator.check\[6\].inverter
    Error: eco_slew.tcl, 582 ODB-0368

That stopped the stage, and with it revision B's layout. ``make signoff``
went on, as it does, to revision A's layout and both revisions' sign-off,
which all needed revision B's last ECO database. The two sign-off makes
then walked revision B's stamps at the same time, and one of them stopped
on the other's temporary list (``rm: cannot remove
'build/b/stamps/eco_shift.new'``).

Two commits mend the flow, and a third followed (below):

- ``26902e3``: the slew ECO's nets file carries whether each pin's cell is
  kept, and ``flow/scripts/plan_slew.py`` treats a kept driver as a complex
  gate (a split where its route is long, else a buffer at the driver).
  ``eco_slew_resize`` stops with its own message if a plan still names a
  kept cell, and the plan refuses a pin line without the new field. On the
  second round's nets file, with the field added by hand for the
  inverter, the plan buffers that net at the driver (``driver 5, left 1,
  resize 2, split 4`` against ``driver 4, left 1, resize 3, split 4``);
  the file as the old session wrote it is refused (``unparsed line``).
- ``dd44159``: each stamp recipe writes its new list under a name that holds
  the shell's process number, so two makes that walk the same stamps do
  not remove each other's.

Neither commit changes the inputs of a stage before the slew ECO, so the
run went on from the antenna stage's database: ``make signoff
SIGNOFF_FLAGS=--record`` in the same clone, pulled to ``dd44159``, found
every stamp up to the antenna stage unchanged and started the slew ECO
again.

The second start
----------------

On the second start the slew ECO's first round gave the same plan and the
same figures as before (setup -0.235 ns, 103 misses, 22.10 ns over the
limit). The second round's plan buffered the checker inverter's net at its
driver, as the test above had shown (``driver 5, left 1, resize 2, split
4``), and left setup at -0.254 ns, 85 misses and 7.60 ns of slew over the
limit. Its detailed route took 963 markers to 1 in 12 passes, held at 1 for
19 more, and ended clean after the 32nd (``0 router markers``). The third round's plan (``driver 4, left 5, resize 2, split
1``) put a buffer at the driver of another net of the checker, which had an
antenna diode, and the diode's removal stopped the stage::

    [ERROR ODB-0372] Attempt to disconnect iterm ANTENNA_2682/DIODE of dont_touch net despreader_bank.hypothesis\[2\].correlator.rail\[1\].accumulator.carry_checker.node_true\[4\]
    Error: eco_slew.tcl, 586 ODB-0372

``make signoff`` then went on to revision A's layout, whose make started
revision B's slew ECO again; the run was stopped there. The second start
was at 04:37 UTC, the stop of the third round at 05:24.

Commit ``27bc37b`` lifts a kept net's mark in ``eco_slew_buffer`` before
its diodes come off, and sets it again after the edit. On the second
round's database (``8_5_eco_slew_round2``), destroying that diode with the
net's mark set gives ODB-0372, and with the mark lifted removes it (the
net's pins go from 5 to 4). The stage was then run once by hand at
``c024662`` in a scratch folder, on the second round's database as its
input and with one round (``ECO_SLEW_ROUNDS=1``), so that its round is the
third round of the run: the plan was the same (``driver 4, left 5, resize
2, split 1``), three diodes came off the edited nets, the route ended clean,
and the round left setup at -0.254 ns, 66 misses and 4.38 ns of slew over
the limit, and was kept. That trial is not part of run r6, and the stage
has not run from the antenna stage's database with this commit.

Third start: the slew ECO to its end, the last ECO
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the same clone, pulled to
``1b4f7b9``, at 06:43 UTC. Every stamp through the antenna stage was
unchanged, and the slew ECO's stamp had changed with ``27bc37b``, so the
stage ran from the antenna stage's database. Its four rounds, at
ss_100C_1v60 on each round's extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Plan (12 worst nets)
     - Setup (ns)
     - Misses
     - Slew over the limit (ns)
   * - before
     -
     - -0.289
     - 108
     - 25.13
   * - 1
     - driver 2, left 1, split 9
     - -0.235
     - 103
     - 22.10
   * - 2
     - driver 5, left 1, resize 2, split 4
     - -0.254
     - 85
     - 7.60
   * - 3
     - driver 4, left 5, resize 2, split 1; 3 diodes off the edited nets
     - -0.254
     - 65
     - 4.43
   * - 4
     - driver 1, left 11
     - -0.254
     - 62
     - 4.12

Rounds 1 and 2 repeated the second start's figures. Round 3 gave the hand
trial's plan and ended at 65 misses and 4.43 ns, where the trial had
ended at 66 and 4.38 ns; the two started from different databases of the
same round 2 (the trial from a copy in a scratch folder), and the
difference was not traced. Every round's detailed route ended with no
marker. The stage kept round 4's database and took 68 min.

Eleven of round 4's twelve nets were left with no edit, each driven by a
``buf_16`` (the strongest buffer) over 1,256 to 1,672 um of route. Nine of
them are driven by repeaters of the global route stage's ``repair_design``
(``wire*`` cells; the four looked up, ``wire15011``, ``wire15081``,
``wire14962`` and ``wire14963``, are in ``7_groute.odb`` and not in
``6_cts.odb``), which stand off the straight path between the chain's
driver and its loads. For example
``wire15011`` stands at (1,576, 33) um, at the foot of the gap between
``B1`` and ``B2``, while its input's driver ``place10031`` stands at
(1,520, 500) and its two loads at (2,199, 469), so its wire goes about
470 um back up from the gap's foot. ``wire14962``
to ``wire14966`` carry ``redespreader._28425_`` at (1,820, 987) by way of
(847, 1,504), (824, 171) and (1,548, 22) to a register at (1,872, 507).
That repair runs on global-route parasitics, and the global route's
congestion map (``7_groute_congestion.png``) is red over every strip and
gap between the macros, and green only in the die's margins. The plan
finds no point on a row in the middle of these routes (between 15% and 85%
of the wire), so their middle runs off every row (the die's margins have
none); with ``ECO_SLEW_DETOUR`` at 100 it does not try the straight
path, and a ``buf_16`` has no larger size, so it leaves them. The routes'
shapes were not drawn. Nothing was
changed for this in run r6.

The last ECO (``flow/scripts/eco_last.tcl``) started at 07:52. Its sizing
took setup at ss_100C_1v60 from -0.254 to -0.007 ns on its own estimate
(60 cells resized, 3 endpoints left), and it put the three named delay
cells in front of the two reset synchronizers and
``control.registers.write_data[22]``. The detailed placer moved 63 cells,
one of them 43 um; the moved cells stand mostly between x = 1,470 and
1,640 um and y = 440 and 555 um, where the gap between ``B1`` and ``B2``
meets the strip under ``F0`` and ``B5``. A replay of the stage up to its
detailed route, in a scratch folder with the committed script at four
threads, gave the same 63 cells and 173 nets. The detailed route of those 173 nets began
with 1,661 markers after its first pass, had 206 after the 15th and 15
from the 40th pass on, and the stage allows 64 (``ECO_ROUTE_END_ITERATION``).
The 47th pass had run for 38 min when the run was stopped at 10:20 UTC,
with revision B's slew ECO as its last database.

Where the markers stand. The replayed placement (written just before the
detailed route) was routed again in the scratch folder with a marker
report after each pass, at six threads; its passes gave the same counts as
the run's (1,661, 1,050, 1,000, ...). After the tenth pass (564 markers),
437 markers lay in the 50 x 50 um bin x = 1,550 to 1,600 um, y = 500 to
550 um, and 50 more in the bin above it; 448 were shorts and 471 on met1.
Counted over 50 um bins on the same placement, that bin holds 1,792 um2
of cells (72% of the bin, the most of any bin) and 1,665 pins, against a
mean of 789 pins over the 474 bins with cells. The resized cells went into
the densest part of the placement, where their wider masters crowd the
routed met1 round their pins.

Trial t4: the last ECO with its neighbours' nets routed again
---------------------------------------------------------------

A trial in the scratch folder, not part of run r6 and not committed: the
last ECO's script with one change, in which the nets of every unchanged
cell within 10 um of a resized, moved or new cell (clock nets excepted)
lose their wires too, so that the router lays out the crowded pins afresh.
It ran from the slew ECO's database at 12 threads, started at 10:21 UTC.
The sizing and the named cells were as in the run, and 2,231 nets were
added to the changed cells' 173. Markers after each pass, against the
run's after the same pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 10
     - 15
     - 20
     - 25
     - 30
     - 31
   * - run r6 (173 nets)
     - 1,661
     - 564
     - 206
     - 262
     - 104
     - 37
     - 37
   * - trial t4 (2,404 nets)
     - 9,680
     - 791
     - 243
     - 88
     - 39
     - 31
     - 31

The trial started with six times the markers, was below the run's figures
from the 17th pass to the 28th, and then level with them (38 against 37
after 29 passes, 31 against 37 after 30). It was stopped at 12:03 UTC in its 32nd pass, before its route
ended, so it has no database and its timing was not read. It does not
show that the change would end clean; the cause of the markers, resized
cells in the placement's densest bin, stands either way.

Stage times
-----------

At 12 threads in the route and ECO stages: the antenna stage 2 h 48 min,
and the slew ECO's rounds 16 min (round 1, with the extraction before
it) and 30 min (round 2, much of it the detailed route's single marker).
With trial t1's times
(:doc:`closure_k`: 28 min to revision B's global route, 87 min of detailed
route, 52 min of timing ECOs), revision B takes about 5 h 35 min to the
end of its antenna stage alone. Run r2 took 5 h 50 min from an empty build
folder; with these stage times, the slew ECO, the last ECOs, revision A's
layout and the sign-off runs, a whole ``make signoff`` is expected to take
over seven hours.

What was not run
----------------

The last ECO's detailed route did not end in run r6, so neither revision
has a last ECO, final database, GDS, hand-off views, sign-off run or
abstract comparison on the RTL of ``99419a2``, and ``runs/signoff.csv``
holds run x3's figures. The routed netlist was not simulated. The run's
build folder holds every stage of revision B through the slew ECO
(``8_5_eco_slew``) and revision A through its stitched netlist; a clean
clone of ``1b4f7b9`` or a later commit that changes no stage's inputs,
with that folder copied in, starts at the last ECO.
