Third closure pass of revision A: slew and capacitance
=======================================================

The whole run of commit ``a6f5d74`` (``runs/closure_b.rst``) passed 28 of
the sign-off groups and left electrical open: 415 pins over the slew limit
and 10 over a capacitance limit at ss_100C_1v60 (69 and 7 at tt_025C_1v80,
1 and 2 at ff_n40C_1v95). This record gives the diagnosis, a post-route
ECO that was tried and not kept, and the repair on global-route parasitics
that replaced it. Timing is at ss_100C_1v60 unless a line says otherwise.

Diagnosis
---------

Read on that run's final database with sign-off's own parasitics
(``parasitics/ss_100C_1v60.spef`` of its sign-off folder) and the flow's
SRAM views, the 415 pins sit on 197 nets. Each net was classed by whether
its driver pin itself was over the limit, and its route was read from the
final DEF (length per layer against the half perimeter of its pins):

.. list-table::
   :header-rows: 1

   * - Nets
     - Driver
     - What the route shows
   * - 28 + 6
     - ``o22ai_4`` and ``o21ai_4``, over the limit at their own output
       (1.1 to 1.6 ns)
     - accumulator addends of hypotheses 4 and 5 (and a few of 0 and 1),
       250 to 470 um, almost all on met3, route within 7% of the half
       perimeter
   * - 46 + 18 + 14 + 14
     - placement repair's ``buf_4``, ``buf_6``, ``buf_16``, ``buf_2``
       (driver under the limit)
     - long nets whose far pins are over the limit; the worst ones detour:
       ``net14301`` (``buf_16`` to the ``din0[8]`` pins of two sample
       buffers, 1,130 um of half perimeter) was routed over 2,002 um, 1,468
       of them on met1 and met2, with a 492 um met1 run along the SRAM's
       pin edge; ``estimator.f1_read_data[10]`` went 1,502 um round the
       second FFT memory for 372 um of half perimeter
   * - 10
     - SRAM data outputs
     - capacitance over the view's 27.56 fF (up to 37.18 fF)

The addends are nets into the kept checker cells. The placement stage keeps
them (``flow/scripts/place.tcl``) because the resizer stops on a net that it
cannot buffer before a kept load, and sizes their drivers up instead; so no
repair ever buffered them, and an ``o22ai_4``, whose pull-up is two
transistors in series, drives 0.14 pF over 400 um.

Post-route ECO, tried and not kept
----------------------------------

``flow/scripts/eco_slew.tcl`` with its plan ``flow/scripts/plan_slew.py``
(make target ``eco_slew``, a stage after the last ECO that the chain to
the final database does not take) reads each net over 0.675 ns (the limit
less 10%) on the extracted route and plans one edit for it: a buffer at the
middle of the routed wire to the farthest pin over the target where that
wire is longer than 600 um (at the middle of the straight path where the
route is 1.5 times that), the next size up for a buffer driver, and else a
buffer beside the driver that takes every load. Run in a scratch build on a
copy of the last ECO's database, twelve threads::

    setup at ss_100C_1v60 before the ECO: 0.057 ns, 425 slew or capacitance misses
    slew ECO: 211 nets over 0.675 ns or a capacitance limit; left out: 1 clock nets, 2 port nets
    slew plan: 211 nets; driver 52, resize 32, split 127, split on the straight path (detour) 23
    slew ECO round 1: 422 nets to route again
    round 1: ...; setup -2.032 ns, 577 slew or capacitance misses

The detailed route of the 422 nets took 31 minutes and ended clean. The
worst path then ran through a new buffer that the legalizer had put 173 um
from its planned place (the channel between the FFT memory and the sample
buffer east of it had no free site there), and whose output net came out at
1.069 pF and 5.8 ns; an SRAM data pin read 15.75 ns of slew. The new and
rerouted nets were routed round the macros again, in a block whose other
nets keep their tracks, so the edits made more misses than they mended. The
second round stopped on a buffer that the legalizer could not place
(``DPL-0036``). The stage is not kept in the chain; its scripts stay for the
record above.

Repair on global-route parasitics
---------------------------------

The global route's own parasitics show the misses that extraction finds
later, detours included: the run of commit ``4acc1ee`` read 516 slew or
capacitance misses there and 502 after the detailed route. The global-route
stage (``flow/scripts/global_route.tcl``) now repairs them before the
detailed route, in the stock flow's order:

* each kept net with a pin over 0.525 ns (the limit less 30%) on
  global-route parasitics, whose driver is not itself a kept cell, gets a
  ``buf_8`` beside its driver that takes every load; the marks are lifted
  for the edit and set again on both nets, so each check carry keeps its
  own driver (``scripts/check_checker.py`` on the stage's netlist:
  ``checker netlist check passed: 16 rails``);
* ``repair_design -slew_margin 30 -cap_margin 20`` on the rest;
* detailed placement, and the incremental route of the changed nets.

The first attempts stopped: buffers placed with a location inside the
incremental route crashed the resizer on an empty placer grid (``SIGFPE``
in ``pointOffMacro``), and inside the incremental route each buffer's
parasitics were routed at once until ``GRT-0232`` (congestion) and
``EST-0104``. The edits now come after one plain ``detailed_placement``
and before ``global_route -start_incremental``.

The stage on the route of commit ``a6f5d74`` (the tree stage and everything
before it unchanged)::

    kept nets over 0.525 ns with a buffer beside their driver: 69
    [INFO RSZ-0034] Found 1074 slew violations.
    [INFO RSZ-0036] Found 50 capacitance violations.
    [INFO RSZ-0039] Resized 937 instances.
    [INFO RSZ-0038] Inserted 450 buffers in 337 nets.
    slew or capacitance misses on global-route parasitics: 493 before the repair, 31 after; setup -1.728 ns before, -1.903 ns after

The legalizer moved one new cell 424 um from the place the resizer gave it
(``max displacement 423.9 u``); no existing cell moved more than 36 um.

Whole run
---------

Run: ``make signoff SIGNOFF_FLAGS=--record`` in the pass's build folder with
the global-route stage above (this record's commit; the stages before it
unchanged from commit ``a6f5d74``, so make rebuilt the global route and
everything after it). The stage records::

    detailed route: 0 markers after 22 passes
    func mode, setup at ss_100C_1v60: -0.774 ns before, -0.030 ns after; slew or capacitance misses 16 before, 13 after
    func mode, hold at ff_n40C_1v95: 0.063 ns before, 0.063 ns after; slew or capacitance misses 2 before, 2 after
    shift mode, hold at ss_100C_1v60: -0.133 ns before, 0.013 ns after; slew or capacitance misses 13 before, 13 after
    nets over the antenna ratio: 473 before, 0 after
    func mode, setup at ss_100C_1v60: -0.013 ns before, 0.061 ns after; slew or capacitance misses 22 before, 22 after

Extracted after the detailed route, before any ECO, the route had 16 slew
or capacitance misses, against 502 in the run of commit ``4acc1ee``. The
last ECO stage's named edits still found their instances, since the tree
stage and everything before it were unchanged.

Sign-off::

    SIGNOFF OPEN despreader-a (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/ss_100C_1v60: 22 pins over; worst sample_buffer.buffer_2.macro/din0[11] 1.186 ns (at most 0.75), sample_buffer.buffer_2.macro/din0[13] 1.084 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 1 pins over; worst sample_buffer.buffer_2.macro/din0[11] 0.8346 ns (at most 0.75)
    (the same two in shift mode)

No capacitance miss at any corner; ff_n40C_1v95 has no slew miss. Worst
setup +0.061 ns (func, ss_100C_1v60); worst hold +0.0085 ns (shift,
ff_n40C_1v95, ``s_axil_wdata[27]``), +0.058 ns in func mode. Cell area
422,510 um2 (412,916 before), wire 2,393,000 um, power 114.48 mW. The
project checks all pass: checker netlist script after synthesis and on the
final netlist, four-state reset check, ``SCAN SHIFT PASS: 8 chains, 4975
flip-flops``, floorplan check, and the clock tree::

    corner ss_100C_1v60: 4988 sinks, insertion 3.435 ns, skew 0.442 ns
    corner tt_025C_1v80: 4988 sinks, insertion 1.940 ns, skew 0.249 ns
    corner ff_n40C_1v95: 4988 sinks, insertion 1.279 ns, skew 0.161 ns

What is left and not done: the 22 pins are SRAM data inputs of the sample
buffers reached round the macros, whose routes the global route's estimate
did not foresee; they were not traced further in this pass. The shift-mode
hold margin at ff is 8.5 ps. The placement repair and the tree were not
rerun, and no rebuild from an empty build folder was run on this commit.
