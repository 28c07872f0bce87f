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
the flow keeps; both causes are mended, and the stage has not yet run to
its end.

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

The slew ECO has not run to its end on this database, so neither revision
has a last ECO, final database, GDS, hand-off views, sign-off run or
abstract comparison on the RTL of ``99419a2``, and ``runs/signoff.csv``
holds run x3's figures. The routed netlist was not simulated. The run's
build folder holds every stage of revision B through the antenna stage
(``8_4_antenna``) and the slew ECO's two round databases; a clean clone of
``27bc37b`` or later with that folder copied in starts at the slew ECO,
since ``27bc37b`` changes that stage's script.
