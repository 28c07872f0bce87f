Rebuild of revision A from an empty build folder: synthesis made repeatable
==========================================================================

The pass of ``runs/closure_d.rst`` signed revision A off on a build folder
whose stages up to the last ECO came from earlier runs. This record is the
first rebuild from an empty folder: what it found in synthesis, the fix, and
the whole run that followed on the fixed flow.

Synthesis gave a different netlist on every run
-----------------------------------------------

A clean clone of commit ``7be5b68`` built in ``/var/cache`` with
``make signoff`` started from a netlist that differed from the signed-off
one, and so did every stage after it (MD5 of ``build/a/1_synth.v`` and of
each stage's database against the signed-off build folder; the stage
stamps, which hash the inputs, were equal for synthesis). The same commit
synthesized again gave a new netlist each time:

.. list-table::
   :header-rows: 1

   * - Synthesis of commit ``7be5b68``
     - Runs
     - Distinct netlists
   * - as committed (one of them in the same folder twice)
     - 5, with the signed-off build's
     - 5
   * - with ``YOSYS_MAX_THREADS=1``
     - 3
     - 3
   * - with ``read_slang --threads 1``
     - 3
     - 3
   * - with a round trip through RTLIL (``design -reset``) just before ABC
     - 3
     - 3

Cell counts and area by unit were equal in every run (42,406 cells,
284,080 um2 in ``synth_cells.txt``), and the logs were equal line for line
but for the run time; the netlists differ in which nets and cells the later
steps name and in ABC's mapping order. The cause was found with
``write_rtlil`` checkpoints in a copy of the script, two runs side by side:
the dumps were equal after the reading (``4585cc31``), the generic passes
(``3edf5164``) and the flip-flop mapping (``e390d687``), and differed first
after ``splitnets`` (``c28f840b`` against ``0285db58``), the first step
before ABC. The same steps (``splitnets``, the flip-flop renaming, ABC)
read from the flip-flop checkpoint in a fresh yosys gave one result in four
runs, two with the thread limit and two without. So the
state that the reading process leaves behind, not the design, decides the
order in which ``splitnets`` makes its wires; why, inside yosys, was not
looked into.

The fix (commit ``5d3fb10``): synthesis runs in two processes.
``flow/synth.tcl`` reads the RTL, runs the generic passes and the flip-flop
mapping, and writes ``build/a/1_generic.il``; ``flow/synth_map.tcl`` reads
that file in a fresh yosys with ``YOSYS_MAX_THREADS=1`` and does the rest
as before. Four runs side by side, in folders whose paths differ in length,
gave one netlist (``7c2ec3e6``), as did both rebuilds below. Counts and area
by unit are those of every earlier run. The RTL did not change; the new
netlist is one more outcome of the same synthesis, so the signed-off
netlist of ``runs/closure_d.rst`` can no longer be made from the committed
files, and revision A must be closed again on the new one.

The placement and tree stages repeat exactly: two clean clones of
``5d3fb10`` built side by side gave byte-equal databases from synthesis
through the global route (``7_groute.odb`` ``65c20287`` in both).

Whole run on the fixed flow
---------------------------

Run: ``make signoff`` in a clean clone of ``5d3fb10`` with an empty build
folder, started 20:53 UTC. It stopped after 3 h 16 min in the slew ECO
(below); the run went on from that stage on commit ``991815d``, whose
earlier stages are the same files, so make kept their databases (the stage
stamps hash the inputs' content). Figures from the stages' own reports
(``build/a/reports``), setup at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Signed-off run (``runs/closure_d.rst``)
   * - global route
     - overflow 47 (met2 24, met3 19); setup -1.385 ns, -1.347 ns after the
       repair on global-route parasitics; slew or capacitance misses 513 to
       50, 76 kept nets buffered
     - overflow 84; -1.728 ns, -1.903 ns after; 493 to 31, 69 buffered
   * - detailed route
     - 0 markers after 22 passes, 66 minutes at twelve threads; 2,389,010 um
     - 0 markers after 22 passes
   * - setup ECO
     - -0.222 to +0.075 ns; misses 25 to 10
     - -0.774 to -0.030 ns; 16 to 13
   * - hold ECO (func, ff_n40C_1v95)
     - +0.071 ns, nothing to repair
     - +0.063 ns, nothing to repair
   * - shift-mode hold ECO (ss_100C_1v60)
     - -0.126 to +0.022 ns
     - -0.133 to +0.013 ns
   * - antenna
     - 521 nets to 2 in three rounds (the later stages repair their own)
     - 473 to 0
   * - last ECO
     - +0.022 to +0.083 ns; 13 slew or capacitance misses before and after;
       the named edits found their pins and leaf (``eco_clock_split`` takes
       6 of the 13 sinks of ``clknet_4_2__leaf_clk_lite``)
     - -0.013 to +0.061 ns; 22 slew or capacitance misses
   * - slew ECO
     - round 1: 20 nets (4 driver buffers, 6 resized, 10 splits), setup
       -0.184 ns, 6 misses; round 2: -0.183 ns, 0 misses; round 3:
       -0.361 ns, 1 miss; round 4: -0.361 ns, 0 misses. The guard drops a
       result with setup below zero and below its input's, so the stage
       would have passed its input on; it stopped before that on
       ``DPL-0033`` (below)
     - 22 misses to 0 in three rounds; setup +0.061 to +0.046 ns

The slew ECO's setup loss comes from one split (own STA on the first
round's database with its extraction, ``report_checks``): the func-mode
path from ``scan_in[7]`` to
``redespreader.correlation[1].correlators.first[4]_reg/SCD`` now runs
through the split buffer ``eco_slew_1_715925`` (``buf_8``), which drives
0.540 pF at a slew of 1.292 ns and adds 0.85 ns; the input's external delay
leaves that path 10 ns of its 13.333. The planner placed the buffers of the
longest splits at the route's far points (one at x = 4 um on the west edge,
for a net whose driver and load are 450 um apart), and the route to the
loads that followed the split was longer than the plan's half.

The stop: after the fourth round the stage filled the rows and ran
``check_placement``, which failed on padding (``DPL-0011 Padding check
failed (1)``, ``estimator.fft_memory_1.macro_14238``, a ``conb_1`` tie cell
with the padding of one site each side that every legalization here sets).
An antenna diode inserted by the first round's repair, ``ANTENNA_2825``,
abuts it on the left; the last ECO's database passes the same check. The
stage now decides keep or drop on its last round's extraction, before any
fill, and fills and checks only a result that it keeps (commit
``991815d``), so a dropped result no longer stops the run. The padding
miss itself would stop a kept result: the antenna repair inside the rounds
does not honour the tie cell's padding. That is open.

After the slew ECO, from the run on ``991815d``::

    shift mode, hold at ff_n40C_1v95: 0.013 ns before, 0.056 ns after; slew or capacitance misses 1 before, 1 after
    nets over the antenna ratio: 2 before the repair, 0 after; hold at ff_n40C_1v95 after it: 0.056 ns
    SIGNOFF FAIL despreader-a (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults
    fail slew/func/ss_100C_1v60: 13 pins over; worst sample_buffer.buffer_0.macro/din0[13] 1.713 ns (at most 0.75), sample_buffer.buffer_2.macro/din0[24] 1.433 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 4 pins over; worst sample_buffer.buffer_0.macro/din0[13] 1.174 ns (at most 0.75), sample_buffer.buffer_2.macro/din0[24] 1.002 ns (at most 0.75)
    fail slew/func/ff_n40C_1v95: 1 pins over; worst sample_buffer.buffer_0.macro/din0[13] 0.8172 ns (at most 0.75)

The shift mode repeats the func-mode slew lines. ``lock`` is not applicable
in that clone, which has no locked copy beside it to compare. Every other group
passed: setup +0.0825 ns (func, ss_100C_1v60), hold +0.0559 ns (shift,
ff_n40C_1v95) and +0.078 ns (func, ff_n40C_1v95); ``rtl`` 7 of 7, drc,
lvs, antenna, routing; IR drop 0.412% (7.41 mV); 114.71 mW, 87.24 mW of it
in the macros; cell area 424,176 um2; wire 2,390,501 um; clock slew 132.2
ps. The project's scripts all passed: the checker netlist script after
synthesis and on the final netlist, the four-state reset check, ``SCAN
SHIFT PASS: 8 chains, 4975 flip-flops``, the floorplan check, and the clock
tree on the extracted final database::

    corner ss_100C_1v60: 4988 sinks, insertion 3.418 ns at control.registers.write_data[22]_reg/CLK, earliest 3.010 ns at estimator.butterfly.upper[0]_reg/CLK, skew 0.408 ns
    corner tt_025C_1v80: 4988 sinks, insertion 1.944 ns at control.registers.write_data[22]_reg/CLK, earliest 1.698 ns at estimator.butterfly.upper[0]_reg/CLK, skew 0.246 ns
    corner ff_n40C_1v95: 4988 sinks, insertion 1.284 ns at sample_buffer.buffer_2.read_data[7]_reg/CLK, earliest 1.131 ns at estimator.fft_memory_0.macro/clk0, skew 0.152 ns

``runs/signoff.csv`` holds this run's figures. The 13 misses are SRAM data
inputs of the burst buffer, the nets that ``runs/closure_d.rst`` found
routed round the macros through the channel between ``buffer_2`` and
``buffer_5``; which nets carry them on this route was not read.

What was not done
-----------------

* The slew misses are not repaired. Leads, none tried: a slew plan that
  leaves out nets on paths with less setup slack than a split costs (the
  ``scan_in[7]`` net had 0.08 ns at the time); splits placed at the
  route's midpoint by length rather than at its far points; and, at the
  root, the channel between ``buffer_2`` and ``buffer_5``.
* The antenna repair inside the slew ECO's rounds does not honour the tie
  cells' padding; a kept result with such a diode stops the stage.
* The run took 3 h 16 min to the slew ECO and 55 minutes from it on
  (sign-off included); the detailed route of the stages repeated at twelve
  threads was not run twice to show that it repeats, though the slew ECO
  run again on ``991815d`` repeated its four rounds' figures exactly.
* The starting utilization, revision B and the accuracy corner stay as they
  were (``signoff/pending``).
