Runs r7 to r12: the last ECO on run r6's slew ECO database
==========================================================

Runs r7 to r12 finish both revisions on the RTL of ``99419a2`` from run
r6's database (:doc:`closure_l`). Runs r7, r8 and r9 are each ``make
signoff SIGNOFF_FLAGS=--record`` in a clone of its commit with run r6's
build folder copied in; runs r10 and r12 carried on in run r9's clone and
folder at later commits, and run r11 in run r8's. Run r12 is the one that
the README's figures come from. That folder held revision B through the slew ECO
(``8_5_eco_slew``) and revision A through its stitched netlist, and no
stage before the last ECO has changed its inputs since, so each run
started at revision B's last ECO. None of them is a run from an empty build
folder. The route and ECO stages ran at twelve threads, as committed. The
runs overlapped in time on the machine's 15 cores.

Why the last ECO changed
------------------------

In run r6 the worst setup paths ran through repeater chains that the global
route stage's ``repair_design`` had put on nets routed round the die's
south margin. Two examples, each with the driver and every load in the strip
under ``F0`` and ``B5`` (y about 500 to 530 um):

- the path to ``redespreader.discriminator.product[15]_reg`` (-0.254 ns)
  runs from ``place8972`` at (2,101, 506) um through ``wire14992`` at (2,213, 452)
  and ``wire14991`` at (1,587, 27) to seven loads at x = 1,573 to 1,619 um. So
  its wire goes down the gap between ``B1`` and ``B2`` to the foot of the
  die and back up, and these two stages take 1.09 ns of the path;
- the path to ``correlation[0].correlators.late_imag[15]_reg`` (-0.120 ns)
  runs from ``place8108`` at (1,440, 511) through ``wire14969`` at (1,577, 38) and
  ``wire14968`` at (2,276, 454) to loads at x = 1,846 to 2,213 um, and these
  two stages take 1.32 ns.

With 50 paths read for each endpoint, five such chains feed the discriminator's
product registers and correlator 0's late registers: one for each operand,
from x = 2,100 to 2,150 um to the crossroads at x = 1,545 to 1,625 um. The
sizing that mended these paths in run r6 put 44 of its 60 resized cells into
that crossroads, the densest bin of the placement, and its detailed route
stalled at 15 markers (:doc:`closure_l`).

The last ECO now has a detour step before the sizing
(``flow/scripts/eco_last.tcl``). A buffer on a path with less than
``ECO_MARGIN_NS`` of setup slack that stands more than
``ECO_LAST_DETOUR_UM`` (100 um) outside the box of its driver and loads
starts a chain, with the buffers after it on the path. Each chain's buffers
move to even steps on the line from the driver to the centre of the loads.
A chain moves only if a trial global route keeps every one of its nets
within 100 um of its pins' box (``flow/scripts/eco_detour_probe.tcl``, in a
session of its own). Otherwise the chain stays as it was. A trial route of
the two chains above, run in a scratch session on run r6's database, kept the first
chain's three nets in the strip. The second chain's middle net, a straight
195 um, went round the south margin again, from x = 1,587 to 2,297 um and
down to y = 6 um: the global route found no room for it in the strip
between x = 1,640 and 1,840 um.

Run r7 (``63da9e4``): detour step, then sizing; stopped on a crash
-------------------------------------------------------------------

Run r7 read one path to each endpoint (200 in all). It found the two chains
above, and the trial kept the first, so 3 nets were routed again (90
markers after the first pass, none after the sixth). Setup at ss_100C_1v60 on
the extraction was then -0.178 ns, against -0.254 before the step, with 21
endpoints missing. The worst path now ran from ``discriminator.step[2]_reg``
through another such chain (``wire15005``, ``wire15004``).

The sizing resized 51 cells (-0.016 ns on its own estimate), and 147 nets
were routed again. The detailed route had 2,368 markers after its first pass, 94
after the 12th, 2 from the 21st to the 27th, and none at its end. The log
that held the later passes was overwritten by run r9 in the same folder, so
the pass at which it ended was not kept. The antenna check then found 3 nets
over the ratio, and ``repair_antennas`` crashed (signal 11 in
``grt::RepairAntennas::setDiodeLoc``). This was the second round of edits
and routes in one session (in run r6 the sizing's route never ended, so its
antenna repair never ran), and the stage was split into sessions for that
reason; run r9 showed that it was not the cause. ``make signoff`` went on to revision A,
whose grow stage calls for revision B's hold ECO database, and began the
last ECO again. The run was stopped there.

Run r8 (``49a2e0e``): detour step without sizing, to sign-off
--------------------------------------------------------------

Run r8 switched the sizing off (``ECO_LAST_SIZING`` = 0) and read 50 paths
to each endpoint over the 2,000 worst. It found five chains. The trial
route kept two of them (``wire14992`` and ``wire14991``; ``wire15009`` and
``wire15008``) and sent each of the other three's middle nets round the
south margin again, by 502 to 521 um (run r10's report of the step, the
same moves, is ``runs/closure_m_detours.txt``):

.. list-table::
   :header-rows: 1

   * - Round of the last ECO
     - Nets routed again
     - Markers after each pass
   * - detour: two chains moved, diode ``ANTENNA_2120`` taken off
     - 6
     - 132, 35, 39, 33, 33, 0
   * - named delay cells (both reset synchronizers, ``write_data[22]``)
     - 6
     - 92, 16, 6, 0
   * - skew: none kept
     - 0
     - 152, 20, 13, 10, 10, 0

Setup at ss_100C_1v60 went from -0.254 to -0.176 ns, and slew or
capacitance misses by the flow's count went from 62 to 55. None of the
antenna checks after the rounds found a net over the ratio. The skew step
refused all 15 registers that it considered, since through a clock buffer
their clocks would have arrived at 3.537 to 3.590 ns, past its 3.47 ns
bound. In that round the trial buffers were put in and taken out within
the incremental global route, no net lost its wires, and still the
detailed route began with 152 markers. Its cause was not traced.

The shift-mode hold ECO at ff_n40C_1v95 found two endpoints within its
margin and made no edit (RSZ-0064), and hold there stayed at -0.010 ns.
Revision A's grow stage then routed the north strip's nets again (55
markers after the first pass, none after the sixth).

The first sign-off run stopped before sign-off, in the check of its feed
points: the outline had moved with the mended RTL's cell area, so the feed
points of ``signoff/power_a.toml`` and ``power_b.toml`` no longer lay on
the straps. They were written again from each revision's power grid
(``scripts/power_sources.tcl``, ``9760835``), and ``make signoff`` ran
again in the same folder, with every layout stage kept. Sign-off, with
``--record``:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF FAIL, 26 passed
   * - failed
     - slack
     - slack
   * - open (pending list)
     - electrical, goals
     - electrical, goals
   * - setup, ss_100C_1v60, func
     - -0.176 ns, 10 of 10,402 endpoints, 1.061 ns in all
       (``discriminator.step[2]`` to ``product[15]``)
     - the same
   * - hold, ff_n40C_1v95, func and shift
     - -0.0096 ns, one endpoint (``queue[2][15]`` to ``queue[3][15]/SCD``)
     - the same
   * - slew at ss_100C_1v60, both modes
     - 55 pins over 0.75 ns (worst ``wire15080/A``, 1.023 ns)
     - the same
   * - capacitance at ss_100C_1v60, both modes
     - one pin: ``sample_buffer.buffer_5.macro/dout0[4]``, 27.97 fF against
       27.56 fF
     - the same
   * - die area
     - 3,739,738 um2 (2,305.52 x 1,622.08 um)
     - 3,552,760 um2 (2,305.52 x 1,540.98 um)
   * - passed
     - design, size, bench, structure, grid, crossings, placement, antenna,
       parasitics, corners, macros, coverage, constrained, exceptions,
       clocks, sdc, mutants, gatesim, routing (DRC 0), equiv, power, ir,
       lvs, rtl
     - the same, and frozen (5 of 5 against revision A)
   * - figures
     - 444,972 um2 of cells, 2.790 m of wire, 115.5 mW, IR drop 0.42%;
       clock slew 129.9 ps, skew figure 0.754 ns
     - 444,887 um2, 2.787 m, 115.5 mW, 0.42%; 129.9 ps, 0.754 ns

The lock check was not applicable in the clone, which has no locked limits
beside it. The project's own checks passed on both revisions except the clock
tree report: the checker netlist script on the synthesized and final
netlists, the four-state reset check, the scan shift simulation (8 chains,
4,985 flip-flops, no mismatch), the hand-off SDC comparison (400 of 400 port
checks equal in each mode at each corner), the floorplan check and the
abstract comparison (PASS, 0 failures). The tree report failed at
ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest sink (ns)
     - Earliest sink (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 3.861 (``redespreader.queue[1][7]``), over the 3.5 ns limit
     - 3.178
     - 0.683
   * - tt_025C_1v80
     - 2.199
     - 1.799
     - 0.400
   * - ff_n40C_1v95
     - 1.462
     - 1.207
     - 0.255

The clock path to ``queue[1][7]`` runs through the south trunk, three
``clkbuf_2`` delay cells of the tree stage (``clock_delay_166``, ``165``
and ``229``), the re-despreader's ``east_2_south_2`` clock gate and two
``clkbuf_16`` levels. On the setup check's capture path (early delays) at
ss_100C_1v60 the trunk takes 2.03 ns to ``clock_trunk_south_3`` and the
three delay cells 0.51 ns. The tree stage built the tree on trial t1's
placement (:doc:`closure_k`), and the last ECO of run r8 put no clock buffer
into it. Read with an analysis script outside the flow on revision B's final database with the hand-off
parasitics at ss_100C_1v60, 731 of the 5,024 clock pins have a late arrival
after 3.5 ns (203 after 3.8 ns), and the tree holds 237 delay cells
(``clock_delay_*``). So the miss is spread over many branches of the tree,
not one. Run x3's tree, on the placement of the RTL before the mend, read
3.425 ns.

Stage times of run r8, with run r7 or r9 on the machine beside it: the last
ECO 23 min, the shift-mode hold ECO 5 min, revision B's final database,
GDS and hand-off views 6 min, revision A's grow stage 4 min and its final
database, GDS and views 6 min. Sign-off took 20 min on the two revisions
side by side, and the project's own checks 10 min after it.

Run r9 (``d565436``): the last ECO in three sessions, with sizing
------------------------------------------------------------------

The last ECO now runs in three sessions, detour, size and skew, each on the
database that the one before wrote (``flow/route.mk``). Its skew step tries
each clock buffer, and takes it out again, before the incremental global route
starts. Only buffers within the bound are put in within the route. Sizing is
on. A first start at ``c05cb6d`` stopped after the detour session, on a
``return`` outside a procedure, which openroad does not take
(``d565436`` mends it). The detour session repeated run r8's: five chains,
two moved, the same markers.

On a second start at ``d565436`` the sizing session read setup at -0.176 ns
with 18 endpoints missing, and resized 28 cells (-0.004 ns on its own
estimate) and put in the three named delay cells. Its detailed route of 80
nets had 700 markers after the first pass, 85 after the eighth, and none
after the 12th. The antenna check then found 2 nets over the ratio, and
``repair_antennas`` crashed as in run r7 (signal 11 in
``grt::RepairAntennas::setDiodeLoc``), now as the first round of edits in
its session. So the second round was not the cause. The last ECO now
only counts antennas after each route (``6cd7585``), and the shift-mode
hold ECO repairs them in a last session of its own, which reads its
database from disk as the antenna stage does. That session also puts a
delay cell (``dlygate4sd1_1``) in front of each scan input whose hold slack
at ff_n40C_1v95 is still below zero. A first version of it, with the scan
inputs only, was tried in a scratch session on run r8's hold ECO database at three
threads: ``queue[3][15]/SCD`` went from -0.0096 to +0.0468 ns, with two
nets routed again and no net over the antenna ratio.

Run r11: run r8 with the hold ECO's last session
-------------------------------------------------

Run r11 is run r8's clone and build folder (``49a2e0e``, with the feed
points of ``9760835``) with ``flow/scripts/eco_hold_fast.tcl`` of
``6cd7585`` put in, started at 14:33. Only the hold ECO's stamp changed, so
the run began at that stage, on run r8's last ECO database. The timing ECO
made no edit, as in run r8. The last session found no net over the antenna
ratio and put a ``dlygate4sd1_1`` in front of ``queue[3][15]/SCD``, and
hold at ff_n40C_1v95 in shift mode went from -0.0096 to +0.0468 ns. The
stages after it ran as in run r8. Sign-off read ``SIGNOFF FAIL`` on each
revision (A 25 passed, B 26), failed on one item, setup at ss_100C_1v60 in
func mode (-0.176 ns, 10 endpoints, as in run r8), with electrical (the same
55 pins and one SRAM output) and the die-area goal open. Hold passed at
every corner in both modes (worst +0.047 ns, ff_n40C_1v95). The run's clone
held the pending list of ``49a2e0e``, without the slack row. The project's
own checks gave run r8's results, the tree report's miss at ss_100C_1v60
among them.

Run r10: the last ECO with sizing, antennas left to the hold ECO
-----------------------------------------------------------------

Run r10 is run r9's clone and build folder at ``6cd7585``, started at
14:33, and the last ECO ran again from its detour session. The detour and
sizing sessions repeated run r9's (the same five chains and two moves, 28
cells resized, 80 nets, the detailed route clean after the 12th pass), and
the sizing session counted 2 nets over the antenna ratio and left them. The
skew session considered one register (``discriminator.product[15]``) and
refused it, since through a clock buffer its clock would have arrived at
3.548 ns. Setup at ss_100C_1v60 on the extraction after the stage was
-0.037 ns, against -0.254 ns before it, with 55 slew or capacitance
misses by the flow's count. The stage took 31 min.

The hold ECO's timing ECO made no edit (hold -0.006 ns at ff_n40C_1v95). Its
last session put a delay cell in front of ``queue[3][15]/SCD`` (markers 3,
2, 2, 0), then called ``repair_antennas`` on the two nets, which crashed
(signal 11 in ``grt::RepairAntennas::setDiodeLoc``) in a session that had
read its database from disk, as the antenna stage does. The repair in that
session is now a diode (``diode_2``) beside each gate over the ratio,
legalized with every other cell locked and routed again (``b0971da``). On
the second start of the stage, three diodes went beside the three pins over
the ratio, on ``net10517`` and ``redespreader._682_`` (met3 side area 795
to 856 against 400). The placer moved them by at most 3.2 um. The detailed
route had 189 markers after the first pass and none after the tenth, and
no net was then over the ratio. Hold at ff_n40C_1v95 in shift mode went
from -0.0060 to +0.0505 ns. The stage took 18 min.

Revision B's final database, GDS and views, then revision A's grow stage
(north strip routed again, as in run r8) and its final database and views
followed, and sign-off ran on the two revisions side by side, with
``--record``:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - verdict
     - SIGNOFF OPEN, 25 passed
     - SIGNOFF OPEN, 26 passed
   * - open (pending list)
     - slack, electrical, goals
     - slack, electrical, goals
   * - setup, ss_100C_1v60, func
     - -0.026 ns, one endpoint (``discriminator.step[2]`` to
       ``product[15]``)
     - the same
   * - hold, worst over the corners and modes
     - +0.051 ns (ff_n40C_1v95)
     - the same
   * - slew at ss_100C_1v60, both modes
     - 55 pins over 0.75 ns (worst ``wire15080/A``, 1.023 ns)
     - the same
   * - capacitance at ss_100C_1v60, both modes
     - one pin: ``sample_buffer.buffer_5.macro/dout0[4]``, 28.0 fF against
       27.56 fF
     - the same
   * - die area
     - 3,739,738 um2 (2,305.52 x 1,622.08 um)
     - 3,552,760 um2 (2,305.52 x 1,540.98 um)
   * - passed
     - design, size, bench, structure, grid, crossings, placement, antenna,
       parasitics, corners, macros, coverage, constrained, exceptions,
       clocks, sdc, mutants, gatesim, routing (DRC 0), equiv, power, ir,
       lvs, rtl
     - the same, and frozen (5 of 5 against revision A)
   * - figures
     - 445,083 um2 of cells, 2.790 m of wire, 115.5 mW, IR drop 0.42%;
       clock slew 129.9 ps, skew figure 0.749 ns
     - 444,998 um2, 2.787 m, 115.5 mW, 0.42%; 129.9 ps, 0.749 ns

The pending rows that sign-off read were those of run r8's record, with
run r8's figures; their text was brought to run r10's figures after the
run, and the keys, and so the verdict, are the same. The tree report at
each corner, with the hand-off parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest sink (ns)
     - Earliest sink (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - 3.855 (``redespreader.queue[1][7]``), over the 3.5 ns limit
     - 3.178
     - 0.677
   * - tt_025C_1v80
     - 2.195
     - 1.799
     - 0.396
   * - ff_n40C_1v95
     - 1.459
     - 1.207
     - 0.252

The project's own checks passed on both revisions except the tree report,
which failed at ss_100C_1v60 as in run r8: the checker netlist script on
the synthesized and final netlists, the four-state reset check, the scan
shift simulation (8 chains, 4,985 flip-flops, no mismatch), the hand-off
SDC comparison (400 of 400 port checks equal in each mode at each corner),
the floorplan check and the abstract comparison (PASS, 0 failures).

Stage times of run r10 at the committed thread counts, with run r11 beside
it for most of the time: the last ECO 31 min, the hold ECO 18 min on its
second start, revision B's final database, GDS and views 4 min, revision
A's grow stage, final database and views 6 min, sign-off 13 min on the two
revisions side by side, and the project's own checks 8 min after it.

Run r12 (``75bc5de``): useful skew within the tree's latest arrival
--------------------------------------------------------------------

The skew step's bound is now the tree's latest register clock arrival
where that is past ``ECO_LAST_SKEW_MAX_ARRIVAL_NS``, so that a clock buffer
raises neither the insertion delay nor the skew. Run r12 is run r10's clone
and folder at ``75bc5de``, started at 16:21. The last ECO ran again from
its detour session; the detour and sizing sessions repeated run r10's. The
skew session read the tree's latest register arrival at 3.855 ns and put a
``clkbuf_1`` in front of ``discriminator.product[15]``'s clock pin (its
setup -0.037 ns, then +0.086 ns; its clock 3.401 ns, then 3.548 ns; output
setup 5.127 ns, hold into it 3.901 ns). Two nets were routed again (20
markers after the first pass, none after the fourth), and setup at
ss_100C_1v60 on the extraction after the stage was +0.037 ns. The hold ECO
repeated run r10's: the delay cell on ``queue[3][15]/SCD``, the three
diodes, and hold at ff_n40C_1v95 in shift mode +0.0503 ns.

Sign-off in ``make signoff`` read the pending list of run r10's record,
whose slack row then had nothing under it, and so failed the slack check
on that row alone (``pending/*: nothing fails under the pending row
despreader:slack``); every timing item passed. The row was taken out, and
sign-off ran again on each revision, side by side, with ``--record``, on
the same databases:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 27 passed
   * - open (pending list)
     - electrical, goals
     - electrical, goals
   * - setup, worst over the corners and modes
     - +0.039 ns (ss_100C_1v60, func; ``decision_set`` to ``product[21]``)
     - the same
   * - hold, worst over the corners and modes
     - +0.050 ns (ff_n40C_1v95, both modes)
     - the same
   * - slew and capacitance at ss_100C_1v60, both modes
     - 55 pins over 0.75 ns (worst ``wire15080/A``, 1.023 ns); one SRAM
       output at 28.0 fF against 27.56 fF
     - the same
   * - die area
     - 3,739,738 um2
     - 3,552,760 um2
   * - passed
     - every other check, slack among them; DRC 0
     - the same, and frozen (5 of 5 against revision A)
   * - figures
     - 445,087 um2 of cells, 2.790 m of wire, 115.5 mW, IR drop 0.42%;
       clock slew 129.9 ps, skew figure 0.749 ns
     - 445,002 um2, 2.787 m, 115.5 mW, 0.42%; 129.9 ps, 0.749 ns

The project's own checks, in ``make signoff``, gave run r10's results: all
passed but the tree report, whose figures at every corner are run r10's
(3.855 ns insertion and 0.677 ns skew at ss_100C_1v60). Stage times: the
last ECO 25 min, the hold ECO 16 min, both revisions' final databases and
views 10 min, sign-off 17 min in ``make signoff`` (the second sign-off,
14 min, ran beside its end and the own checks).

What was not run
----------------

No run here started from an empty build folder: each began at the last ECO
on run r6's slew ECO database, which in turn carries trial t1's route
(:doc:`closure_k`, :doc:`closure_l`). The routed netlists were simulated
only by sign-off's gate-level bench. The clock tree was not rebuilt, so its
insertion miss stands, and the useful skew of run r12 puts one more clock
pin past 3.5 ns at ss_100C_1v60. The 152
markers that a detailed route with no net to route began with in run r8's
skew round were not traced.
