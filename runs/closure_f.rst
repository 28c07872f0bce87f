Slew ECO on the repeatable netlist: revision A signed off again
===============================================================

The rebuild of ``runs/closure_e.rst`` failed sign-off on 13 slew misses at
SRAM data inputs, because its slew ECO cost 0.44 ns of setup and was
dropped. This record is the diagnosis of that loss, the fix in the slew
ECO's plan (commit ``6a5c32b``), and the run from the slew ECO on.

Diagnosis
---------

The input of the slew ECO, ``8_5_eco_last.odb`` of the rebuild, was read
again with its extraction at ss_100C_1v60 (own STA, ``report_checks
-through`` nine of the 20 nets of the plan's first round: seven of its ten
splits and the two buffers beside a buf_16 driver; the other eleven were
not read). Seven of the nine carry 6.7 to 23 ns of setup slack; the two
others, ``net14701`` and ``net14703``, the scan input nets from
``scan_in[7]`` and its neighbour, have 0.745 and 0.740 ns::

    scan_in[7] (in)                                   13.306
    wire14736/X (sky130_fd_sc_hd__buf_16)   0.269 pF  13.608
    wire14735/X (sky130_fd_sc_hd__buf_16)             14.521
    redespreader.correlation[1].correlators.first[4]_reg/SCD   14.554
    slack (MET)                                        0.745

(``runs/closure_e.rst`` gave this path 0.08 ns; that was the database's
worst slack, on another path, and not this path's.) Each net is a
``buf_16`` driving 1,267 um of route to one ``buf_16``, from the strip
west of ``buffer_0`` under that SRAM along its bottom edge (y = 10 um) and
up the channel between ``buffer_0`` and ``buffer_1``; the load's slew was
0.780 ns.

The plan (``flow/scripts/plan_slew.py``) splits a route longer than
600 um at a point between 30% and 70% of its length that stands 20 um or
more off every macro. This route runs within 20 um of ``buffer_0`` for its
whole length, so no point qualified; a ``buf_16`` has no larger size, so
the plan fell through to its last edit, a ``buf_8`` beside the driver that
takes every load. That weakens the net: the ``buf_8`` drove the whole
route (0.540 pF, 1.292 ns of slew) and the path lost 0.93 ns, which is the
round's -0.184 ns. Later rounds edited the same nets again (a split of the
new net, another buffer beside a ``buf_16``) and took setup to -0.361 ns.
The third round ran although the second had left no pin over the 0.75 ns
limit, since the rounds plan on a target 10% below it.

Fix
---

Commit ``6a5c32b``:

* The plan never puts a buffer beside a buffer or inverter that has no
  larger size. Such a net is split if its route to the farthest load over
  the target is longer than 200 um, and left alone otherwise.
* Where no split point stands 20 um off the macros, the plan looks at 5 um
  and then anywhere off them, for drivers that no resize can help; other
  drivers are resized as before.
* The rounds stop once no pin is over the limit itself.
* The antenna repair inside the rounds places diodes without the tie cells'
  padding (the stop of ``runs/closure_e.rst``, ``DPL-0033``). Where the
  placement check fails after a repair, the diodes alone are legalized
  again with every other cell locked, and the moved diodes' nets are
  routed again.

The plan of the first round on the same input, against the old one:

.. list-table::
   :header-rows: 1

   * - Net
     - ``runs/closure_e.rst``
     - This run
   * - ``net14701``, ``net14703`` (``buf_16``, 1,267 and 1,244 um)
     - ``buf_8`` beside the driver
     - split at (494.8, 10.7) and (498.1, 16.2) um, under ``buffer_0``
   * - the other 18
     - split 10, resize 6, buffer beside a complex gate 2
     - the same

Run
---

``make signoff`` in the rebuild's build folder on ``6a5c32b``: make kept
every stage up to the last ECO (their inputs did not change, and the stage
stamps hash content) and ran from the slew ECO on. Stage figures from
``build/a/reports``::

    func mode, setup at ss_100C_1v60: 0.083 ns before, 0.086 ns after; slew or capacitance misses 13 before, 0 after
    round 1: slew plan: 20 nets; driver 2, resize 6, split 12; setup 0.087 ns, 3 slew or capacitance misses
    round 2: slew plan: 3 nets; resize 1, split 2; setup 0.086 ns, 0 slew or capacitance misses
    shift mode, hold at ff_n40C_1v95: -0.011 ns before, 0.052 ns after; slew or capacitance misses 0 before, 0 after
    nets over the antenna ratio: 0 before the repair, 0 after; hold at ff_n40C_1v95 after it: 0.052 ns

The first round's antenna repair put a diode against a tie cell again
(``DPL-0011 Padding check failed (1)``); the new step moved that one diode
and the round went on. The three misses after round 1 came from one split:
``net15469`` (a ``buf_16`` driving ``din0[29]`` of ``buffer_2`` and
``buffer_5``, 0.68 ns at its pins, over the target but not the limit) got
its buffer at the mouth of the channel between those SRAMs, and the new net
was routed over 2,156 um, so the SRAM pins read 2.06 ns; round 2 took that
buffer to ``buf_16`` and cleared it. The stage took about 13 minutes (02:07 to 02:20 UTC).

Sign-off
--------

The first sign-off run on that database (``make signoff``, 02:27 UTC)
failed only on the pending list: ``nothing fails under the pending row
despreader:electrical: remove the row``, with ``0 pins over`` in every
slew, capacitance and fanout item of both modes (worst slew
``sample_buffer.buffer_5.macro/addr0[3]`` 0.5871 ns at ss_100C_1v60,
0.3376 ns at tt_025C_1v80, 0.2369 ns at ff_n40C_1v95, against 0.75). The
row went (commit ``220a131``) and the whole run again read::

    PASS  electrical   19 of 19 items passed, 100 s
    PASS  slack        36 of 36 items passed, 104 s
    PASS  drc          3 of 3 items passed, 956 s
    SIGNOFF PASS despreader-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in the build clone, which has no locked copy
beside it to compare; the repository's CI runs it. Figures from the run's
report: setup +0.0859 ns (func, ss_100C_1v60), hold +0.0524 ns (shift,
ff_n40C_1v95) and +0.0780 ns (func, ff_n40C_1v95); IR drop 0.412%
(7.41 mV); 114.71 mW, 87.24 mW of it in the macros; cell area 424,562 um2
(424,176 before the slew ECO); wire 2,390,324 um; clock slew 132.2 ps. The
project's scripts all passed: the checker netlist script after synthesis
and on the final netlist, the four-state reset check, ``SCAN SHIFT PASS: 8
chains, 4975 flip-flops``, the floorplan check, and the clock tree on the
extracted final database::

    corner ss_100C_1v60: 4988 sinks, insertion 3.405 ns at control.registers.write_data[22]_reg/CLK, earliest 3.003 ns at estimator.butterfly.upper[0]_reg/CLK, skew 0.402 ns
    corner tt_025C_1v80: 4988 sinks, insertion 1.937 ns at control.registers.write_data[22]_reg/CLK, earliest 1.694 ns at estimator.butterfly.upper[0]_reg/CLK, skew 0.243 ns
    corner ff_n40C_1v95: 4988 sinks, insertion 1.281 ns at sample_buffer.buffer_2.read_data[7]_reg/CLK, earliest 1.129 ns at estimator.fft_memory_0.macro/clk0, skew 0.153 ns

``runs/signoff.csv`` holds the figures of a third whole run on the same
database, ``make signoff SIGNOFF_FLAGS=--record``, which read ``SIGNOFF
PASS despreader-a: 28 passed`` with ``record`` not applicable while it
records; its figures are those above.

Repeat from a clean clone
-------------------------

The run above reused the rebuild's databases up to the last ECO. To show
that the committed files make the same result, a clean clone of
``6a5c32b`` ran ``make signoff`` from an empty build folder, from about
02:26 UTC (final database at 05:41, sign-off and the project's scripts
done at 05:57, beside other runs on the machine). Against the signed-off
build folder, by MD5:

.. list-table::
   :header-rows: 1

   * - File
     - Clean clone and signed-off build
   * - ``1_synth.v``
     - ``7c2ec3e6``, equal
   * - ``7_groute.odb``
     - ``65c20287``, equal
   * - ``8_route.odb`` (detailed route at twelve threads)
     - ``5591d905``, equal
   * - ``8_1_eco_setup.odb`` to ``8_4_antenna.odb``
     - equal, each
   * - ``8_5_eco_last.odb``, ``8_6_eco_slew.odb``, ``8_7_eco_hold_fast.odb``
     - ``4030ccba``, ``c9e2e747``, ``f320c0a9``, equal
   * - ``final.odb``, ``final.v``
     - ``f320c0a9``, ``1f40dcc2``, equal
   * - ``final.gds``
     - the bytes differ; klayout's ``LayoutDiff`` reads the two layouts
       as identical (480 cells each). Which bytes differ was not read.

Its sign-off on ``6a5c32b`` read ``SIGNOFF FAIL despreader-a (not signed
off): 28 passed; failed: electrical`` for the one reason of the first run
above (the electrical row was still on that commit's pending list), with
the same figures: setup +0.08591 ns, hold +0.052436 ns, cell area
424,562 um2, wire 2,390,324 um, 114.71 mW, IR drop 0.412%, clock slew
132.2 ps; the project's scripts printed the same lines as above.
The same clone, brought to ``44b4bfb`` (``git pull``; make rebuilt no
stage, since no flow file had changed), ran ``make signoff`` again and read
``SIGNOFF PASS despreader-a: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``.

What was not done
-----------------

* The plan still edits nets that are over its target but under the limit
  (``net15469`` above), and a split inside the channels between SRAMs can
  route longer than the net it replaced. Two rounds sufficed here; nothing
  bounds that in general.
* The din0[13] net of ``buffer_0`` now runs through two split buffers on
  the west edge (planned at x = 4 and 10 um) over about 2,000 um of detour; its
  path has 8.8 ns of setup slack, so it was left. The congestion of the
  channels between SRAMs that makes such detours is not addressed.
* The global route of this run (the rebuild's, ``runs/closure_e.rst``)
  overflows by 47, and the detailed route cleared it. Read from
  ``build/a/reports/7_groute_congestion.rpt``: all 40 congested cells are
  vertical, 35 in the row of 6.9 um cells at y = 979.8 to 986.7 um along
  the north edge of ``sample_buffer.buffer_5`` (x = 1,600 to 2,091 um), and
  5 in the row at y = 434.7 to 441.6 um along the north edge of
  ``buffer_0`` (x = 455 to 655 um). ``buffer_5`` stands in R0, so its north
  edge carries port 1 (``dout1``, ``addr1`` on met4), and that edge cuts
  1.74 um into its cell row, whose vertical capacity reads 0 there; the
  macro script aligns only port 0 edges to the router's cells (0.8 um in).
  With a height of 416.54 um (2.54 um over a multiple of 6.9), both edges
  cannot cut 0.8 um. One trial was run to global route in a scratch clone
  of ``8f0cb82``, with ``buffer_5`` moved 0.47 um down after the grid shift
  so that both edges cut 1.27 um (a local edit of the macro script, not
  committed): overflow 48 (met2 25, met3 22, met4 1), 22 of its 24 cells
  still in the row along the north edge, setup at global route -1.587 ns
  against -1.385. The depth of the cut is not the cause alone; what fills
  those cells (the port 1 pins on met4 and the SRAM's own met4 shapes) was
  not read.
* Checkpoints of rounds from earlier runs (``8_6_eco_slew_round3.odb`` and
  ``round4``) stay in the build folder; the stage does not delete them.
