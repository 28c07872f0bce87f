Whole sign-off runs of revision A
=================================

Run: ``make route eco antenna final gds``, ``make handoff`` and ``signoff run
signoff/despreader.toml --record`` on the 30% outline, with the detailed
route capped at five rounds (10,927 router markers left, four fifths of them
met1 shorts and spacing), the three ECO stages and one antenna stage, each
with one round of detailed routing. The verdict and figures::

    figures: power_mw=111.53 setup_slack_ns=-7.5095 hold_slack_ns=0.060235 wire_length_um=2.3075e+06
    SIGNOFF FAIL despreader-a (not signed off): 7 passed; failed: gatesim, equiv, structure,
    crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
    constrained, exceptions, record; open: rtl, routing, drc, lvs, slack, clocks, electrical

Most items under "failed" fail only because their pending row is stale
(nothing fails under it any more): gatesim, equiv, placement, macros, grid,
power, ir, corners, parasitics, sdc, constrained and exceptions passed their
own items in this run and in a rehearsal on a two-round route of the 40%
outline. The pending list was not brought up to date before the session
ended. Real misses: the route (10,927 markers, hence drc and lvs), setup at
ss (-7.5 ns on the shorted route), electrical slew and capacitance, the
clock pin slew at tt (216 ps against 150 in the rehearsal), the 'rtl' check
(94 registers of the bank's energy ring differ by name between RTL and
netlist), and the project's own scripts (``make own_checks`` exited 2, not
read). The structure and crossings entries added to the configuration in
this session were not yet seen to pass in this run.

Second pass, on the clean route (not completed)
-----------------------------------------------

Run: ``make signoff SIGNOFF_FLAGS=--record`` on the flow of commit
``0089ab5``, started once the detailed route had ended clean. The stages
that ended::

    func mode, setup at ss_100C_1v60: -1.857 ns before, -5.538 ns after; slew or capacitance misses 1159 before, 683 after; the ECO lowered the worst slack and was dropped, so the stage passes 8_route on unchanged
    hold at ff_n40C_1v95 before the ECO: -0.144 ns, 44 slew or capacitance misses
    hold at ff_n40C_1v95 after the ECO: -0.127 ns, 44 slew or capacitance misses
    hold at ss_100C_1v60 before the ECO: -0.485 ns, 1160 slew or capacitance misses
    hold at ss_100C_1v60 after the ECO: -0.140 ns, 1212 slew or capacitance misses

The antenna stage was in the detailed route of its first round (170
markers after ten passes) when the run was stopped, so that the work could
land within the session. No final database, GDS or hand-off views were
written from this route, and ``signoff run`` was not run on it; the
figures in ``runs/signoff.csv`` are still those of the capped route above.

Whole run on the clean route
----------------------------

Run: ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on
the flow of commit ``50f558a``; stages and their figures in
``runs/closure_a.rst``. The command's verdict and figures::

    figures: bench_burst_cycles=10195 synth_cells=42397 die_area_um2=3.5711e+06 core_area_um2=3.4214e+06
      cell_area_um2=4.0193e+05 wire_length_um=2.3269e+06 power_mw=113.61 period_ns=13.333
      setup_slack_ns=-0.88432 hold_slack_ns=0.00821 timed_endpoints=20894 ...
    SIGNOFF FAIL despreader-a (not signed off): 26 passed; failed: clocks; open: slack, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

Excerpts of the failing and open items::

    fail setup/func/ss_100C_1v60: -0.88432 ns (at least 0), redespreader.discriminator.step[1]_reg/Q to
      redespreader.discriminator.product[22]_reg/D; 47 of 10366 endpoints miss, by 16.56 ns in all
    fail slew/func/ss_100C_1v60: 1727 pins over; worst sample_buffer.buffer_0.macro/din0[28] 3.512 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 28 pins over; worst place13359/X 462.5 fF (at most 353.4)
    fail pending/*: nothing fails under the pending row despreader:clocks: remove the row
    PASS  antenna      1 of 1 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 14 of 15668 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed (drop 0.41%, 7.4 mV)

The stale ``clocks`` row is removed in the commit after the run; with the
new pending list, ``signoff run --only antenna,slack,electrical,clocks``
on the same build reads OPEN on slack and electrical and passes the rest.
The project's own scripts (``make own_checks``) on the final database: the
checker netlist script passed on the synthesized and final netlists, the
four-state reset check passed, the scan shift simulation passed on all
eight chains (4,975 flip-flops), the floorplan check passed, and the clock
tree report failed at ss_100C_1v60 on insertion (4.287 ns against 3.5 ns),
with skew within 0.7 ns at every corner. The figures are in
``runs/signoff.csv``.

The same run's notes that leave things out: ``rtl`` and ``equiv`` compare
with ``scan_en`` and ``test_mode`` at 0 and do not compare ``scan_out``;
``drc`` and ``lvs`` take the SRAMs as black boxes; ``drc`` did not check
density; paths through the SRAMs rest on their typical view only.
