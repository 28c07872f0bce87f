Whole pass of revision A on the clean route, and closure trials
==============================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on
the flow of commit ``50f558a`` (the flow of ``0089ab5`` with the ECO stage's
path reports), two threads for the stages up to global route and twelve
for the detailed route, the ECO and the antenna stages. Timing is at
ss_100C_1v60 unless a line says otherwise.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 42,406 cells, 284,080 um2 (``build/a/synth_cells.txt``)
   * - tree and setup repair, hold repair (estimates)
     - insertion 4.305 ns, skew 0.350 ns; setup -0.159 ns (hold buffers on
       ``scan_in[1]`` and ``scan_in[5]``, see below), hold +0.095 ns at
       ff_n40C_1v95
   * - global route
     - overflow 88; setup -2.318 ns, TNS -190.07 ns on global-route
       parasitics
   * - detailed route
     - 0 markers after 22 rounds, 54 minutes, 2,349,639 um, 370,144 vias
   * - extracted, before the ECO stages
     - setup -0.931 ns, 954 slew or capacitance misses; tree 4.373 ns of
       insertion and 0.632 ns of skew
   * - setup ECO
     - -0.931 ns before, -7.330 ns after: dropped by the stage's guard
   * - hold ECO at ff_n40C_1v95
     - +0.032 ns before, +0.058 ns after (6 buffers)
   * - shift-mode hold ECO
     - -0.230 ns before, +0.065 ns after (2 buffers)
   * - antenna stage (three rounds of diodes and detailed route)
     - 602 nets over the ratio before it, 13 after the first round, 1 after
       the second, 0 after the third; the rounds' routes ended clean after
       45, 9 and 4 passes (the first sat at 2 markers from pass 27 to 42)
   * - sign-off
     - 26 groups passed; setup -0.884 ns (47 endpoints), hold +0.008 ns;
       slack and electrical open, ``clocks`` failed on a stale pending row
       (``runs/signoff_a.rst``)
   * - clock tree on the final database, extracted
     - 4.287 / 0.604 ns at ss_100C_1v60, 2.398 / 0.341 ns at tt_025C_1v80,
       1.569 / 0.222 ns at ff_n40C_1v95 (insertion / skew)

Worst path on the extracted route
---------------------------------

The worst setup path runs inside the timing discriminator, from its step
counter through the squaring product (``operand * operand_byte``, 17 x 9
bits) into ``product[22]``: 12.2 ns of cells at the slow corner, with the
launch clock 0.46 ns later than the capture clock (0.225 ns after
reconvergence pessimism), a setup time of 0.554 ns for the scan flip-flop
and the clock uncertainty of 0.4 ns::

    4.308  redespreader.discriminator.step[1]_reg/CLK (clock network delay)
    5.181  step[1]_reg/Q (sdfxtp_2)
    8.342  place10276/X (buf_4), 0.121 pF
    ...
   17.393  redespreader.discriminator.product[22]_reg/D
   16.462  data required time (capture clock 3.848 ns, CRPR +0.235)
   -0.931  slack

Why the setup ECO was dropped
-----------------------------

The kept path reports (``build/a/reports/8_1_eco_setup_paths_*.txt``) and
the dropped database show the cause. The resizer's own view after
``repair_timing`` was +0.032 ns (100 gates upsized, 4 cloned). Two of the
clones sat beside far loads, and the nets from the originals to them came
out of the ECO's route and extraction at 0.424 pF (``_15974_``, nand2_2,
2.44 ns) and 0.418 pF (``_15995_``, a21oi_4, 3.00 ns), so the path reached
-7.330 ns. Neither the originals nor the resized buffers had moved; only
the new nets were long. The setup ECO now sizes only (no cloning, no
buffering), in the commit after this record's run.

Hold repair and the scan inputs
-------------------------------

After the tree the worst setup at ss was -0.159 ns on ``scan_in[1]`` and
-0.151 ns on ``scan_in[5]`` (into ``control.registers.stray_count[24]_reg/SCD``):
the fast-corner hold repair had put ``dlygate4sd3_1`` cells on the inputs,
on ``scan_in[5]`` for a miss of 0.03 ns (with the 0.1 ns margin), and that
cell takes 1.58 to 1.85 ns at the slow corner. In the trial build all 53
hold buffers of that repair were ``dlygate4sd3_1``. With the delay cells barred
from hold repair (``HOLD_DONT_USE``), the same stage on the trial netlist
below put in 70 ``buf_1`` and left setup at +0.278 ns and hold at +0.099 ns.

Closure trials in a scratch build
---------------------------------

Run: the same pass in a scratch build on the flow above with the changes
below, stopped in the setup ECO's detailed route (382 markers after ten
rounds) to give the pass above the cores. Every figure is the trial's own.

* ABC's delay target at 9 ns instead of 13.333 ns. Before wires (the
  synthesized netlist with ideal clocks in OpenSTA) the worst slack of each
  unit rose: redespreader 2.03 to 3.50 ns, despreader_bank 0.42 to 2.71,
  estimator 3.10 to 5.51, for 44,385 cells and 289,272 um2 (+1.8%). Yosys's
  ``booth`` pass gave less (3.41 and 4.05 ns on the rotator's products at
  13.333 and 10.5 ns targets, against 4.90 without it).
* A trunk buffer feeding at most four taps: the taps of a junction split
  by direction over parallel buffers. With the balancing change below, the
  estimated tree went from 4.305 to 4.051 ns of insertion and 0.350 to
  0.341 ns of skew.
* Tap balancing in steps (85% of each gap first, then each tap's own delay
  per cell): the first balancing had overshot the K memory's tap by 0.2 ns.
* Setup repair after the tree with 0.3 ns of margin, and hold repair with
  plain buffers (above).
* The setup ECO by sizing only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass above
     - Trial
   * - global route overflow
     - 88
     - 108
   * - setup at global route
     - -2.318 ns (TNS -190.07)
     - -2.561 ns (TNS -86.24)
   * - detailed route
     - 0 markers after 22 rounds
     - 0 markers after 22 rounds
   * - setup, extracted
     - -0.931 ns
     - -1.588 ns
   * - tree, extracted
     - 4.373 ns, skew 0.632 ns
     - 4.909 ns, skew 1.121 ns
   * - setup ECO, resizer's own view
     - +0.032 ns (with cloning)
     - -1.348 to +0.065 ns (80 gates upsized, sizing only)

The trial's worst extracted path went from the phase accumulator through the
sine table into ``sample_rotator.sine[6]``, with an ``and3_2`` driving
0.148 pF (1.2 ns) and the launch clock 0.59 ns after the capture clock. Its
extracted tree was worse, not better: the west-south junction's remaining
feeder drove 0.417 pF and a local tree buffer of ``west_south`` 0.393 pF.
So neither the delay target nor the feeders showed a gain once routed, and
neither was kept. The balancing, the setup margin, the plain hold buffers
and the sizing-only ECO were kept; they have not yet been through a whole
pass together.

Two traps of the pass
---------------------

* With the antenna stage's first route sitting at 2 markers for sixteen
  passes of four to six minutes, a scratch copy of the build took its final
  database from the shift ECO stage (``make signoff
  FINAL_INPUT=8_3_eco_shift``) so that a whole sign-off run would exist in
  any case. It passed 24 groups and failed antenna (602 nets), as expected;
  the antenna stage then ended clean and the pass itself went on to the run
  recorded above.
* ``make signoff`` calls ``make own_checks``, and that second make found
  ``8_1_eco_setup.odb`` older than the stage's stamp: the dropped ECO had
  copied its input with Tcl's ``file copy``, which keeps the source's time.
  It began the setup ECO again and was stopped before it wrote anything;
  the file's time was set after the stamp's and ``make own_checks`` ran on
  the untouched final database. The ECO stage now sets the copy's time.

Sizing-only setup ECO on the whole run's route
-----------------------------------------------

Run: the setup ECO stage of commit ``7043b1d`` (``flow/scripts/eco.tcl``,
sizing only) by itself on a copy of the whole run's ``8_route.odb``, twelve
threads, outside make so that the earlier stages stayed as they were. The
stage's record::

    func mode, setup at ss_100C_1v60: -0.931 ns before, -0.450 ns after; slew or capacitance misses 954 before, 456 after

``repair_design`` resized 284 gates and added 13 buffers, ``repair_timing``
upsized 110 gates (its own view: +0.014 ns), and 991 nets were routed
again. Routed and extracted, the stage kept its result: setup rose by
0.481 ns and half of the slew and capacitance misses were mended. Its
detailed route ended after 64 passes with 4 markers, which the later ECO
and antenna rounds would have to clear. The worst paths after it are the
sine table's (``accumulator.theta[23]`` to ``sample_rotator.cosine[6]``,
-0.450 ns) and ``scan_in[5]`` into ``control.registers.stray_count[24]``
(-0.224 ns, the delay cell that the tree stage's hold repair had put
there). The hold, shift and antenna stages and sign-off were not run after
it.

What was not done
-----------------

The sizing-only ECO has not been through a whole pass, and its 4 router
markers were not cleared. The extracted skew
inside one unit (0.46 to 0.59 ns between launch and capture on the worst
paths) costs as much as the remaining setup miss; balancing the taps on
extracted parasitics was not tried.
