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
