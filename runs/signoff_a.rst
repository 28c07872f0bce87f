First whole sign-off run of revision A
======================================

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
