Designed clock tree on revision A's placement
=============================================

Run: ``make cts`` on ``build/a/5_place.odb`` (``CTS_INPUT = 5_place``), on
commit ``242a180`` with the stage's own files (``flow/cts.mk``,
``flow/scripts/cts.tcl``, ``flow/scripts/clock_trunk.tcl``) not yet committed.
The tree and setup repair run at ss_100C_1v60 (``6_cts.odb``), hold repair at
ff_n40C_1v95 (``6_1_repair.odb``), and ``scripts/clock_tree_report.tcl``
measures the result at each corner. Wire parasitics are estimated from the
placement, so every figure here will be measured again after routing.

Why the stock tree missed
-------------------------

The trial tree put all four unit clock gates on leaves of the free clock's
tree, four buffer levels and about 2.3 ns down, and then built a second tree
across the die below each gate. Every gated sink therefore arrived between
3.73 and 4.17 ns at the slow corner and every free sink between 2.07 and 2.31
ns. The root buffer also sat in the middle of the die (963, 677 um), so the clock
input alone took 0.49 ns with a slew of 0.63 ns::

    0.491    0.491 ^ clk (in)
    0.542    1.033 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
    ...
    0.430    2.307 ^ clkbuf_leaf_6_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.353    2.660 ^ estimator_clock_gate.gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    ...
    0.388    4.108 ^ clkbuf_leaf_19_estimator.clk/X (sky130_fd_sc_hd__clkbuf_16)

The latest sink was ``estimator.multiplier.result[25]_reg`` in the west part
of the band, and the earliest ``control.m_axis_tdata[2]_reg``, a free sink.

The tree as built
-----------------

The root buffer sits in the first row north of B0, 400 um from the clock pin,
which is as near as any row comes. One branch runs east along the south
strip, the other north through the west part of the band and east along the
north strip. Where a branch goes on, the taps around the junction get a
buffer of their own beside the trunk buffer, so the far taps do not wait for
the near ones' load. All nine are ``clkbuf_16``.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place (um)
     - Fed by
     - Output at ss (ns)
   * - root
     - 24, 441
     - clock pin
     - 0.583
   * - south_1, south_1_taps
     - 730, 465
     - root
     - 1.024, 1.077
   * - south_2
     - 1478, 465
     - south_1
     - 1.494
   * - south_3
     - 2023, 460
     - south_1
     - 1.314
   * - north_1, north_1_taps
     - 431, 944
     - root
     - 1.052, 1.123
   * - north_2
     - 1478, 938
     - north_1
     - 1.484
   * - north_3
     - 2023, 941
     - north_1
     - 1.365

The segments are 0.7 to 1.6 mm long, longer than the plan's 600 to 800 um. A
stage over them takes 0.43 to 0.46 ns at the slow corner with slews under
0.26 ns, and one more stage on the way to the north-east corner would add
about 0.35 ns.

Twenty taps lie where the strips cross the gaps between macros, in the middle
of each gap and channel, and two in the west part of the band. Each sink joins
the nearest tap, and each tap drives one local tree for each clock domain
among its sinks: a copy of the unit's clock gate for a gated domain, a
``clkbuf_4`` for the free clock. The gates thus sit one level above the local
trees everywhere, so no gated branch spans the die. The four gates became 33
(29 copies with the original's enable and test enable), and a group of fewer
than eight sinks joins the nearest tap of its domain instead of getting a
copy. Each macro clock pin has a tap of its own (a ``clkbuf_4``, or a gate
copy for K, F0 and F1). The tree builder then built 46 local trees, listed
with ``-clk_nets`` so that the trunk stayed as placed::

    tap gap_2_row_south  redespreader_clock_gate.gate  136 sinks, from south_2  driver redespreader_clock_gate.gate_gap_2_row_south
    tap band_north       bank_clock_gate.gate          606 sinks, from north_1_taps driver bank_clock_gate.gate

The tree builder balances each local tree but not the taps against each other,
so the script measures every tap's latest sink and puts ``clkbuf_2`` delay
cells ahead of its driver until it comes within one cell's delay of the
latest sink of the unbalanced tree. Two rounds put in 160 cells, and the third
found nothing left to add::

    balance round 1: earliest 1.445 ns, latest 2.754 ns at gap_2_row_south redespreader_clock_gate.gate, delay cell 0.165 ns
    balance round 2: earliest 2.490 ns, latest 2.780 ns at despreader_bank.k_memory.macro bank_clock_gate.gate, delay cell 0.163 ns
    balance round 3: earliest 2.556 ns, latest 2.789 ns at band_south bank_clock_gate.gate, delay cell 0.174 ns

The macro pins, which the trunk reached 0.9 to 1.3 ns before the registers,
got five to eight cells each. Every tap's spread at the slow corner is in
``build/a/reports/6_cts_taps.txt``.

Results
-------

::

    corner ss_100C_1v60: 4984 sinks, insertion 2.789 ns at despreader_bank.energy.high_product[8]_reg/CLK, earliest 2.556 ns at estimator.search.best[2]_reg/CLK, skew 0.233 ns
    corner ss_100C_1v60: worst setup slack 1.126 ns, worst hold slack 0.388 ns, clock pin slew up to 0.127 ns
    corner tt_025C_1v80: 4984 sinks, insertion 1.579 ns ..., skew 0.140 ns
    corner ff_n40C_1v95: 4984 sinks, insertion 1.084 ns ..., skew 0.103 ns
    corner ff_n40C_1v95: worst setup slack 4.853 ns, worst hold slack 0.112 ns, clock pin slew up to 0.064 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock trial tree
     - Designed tree
   * - insertion at ss (limit 3.5 ns)
     - 4.167 ns
     - 2.789 ns
   * - skew at ss (limit 0.7 ns)
     - 2.101 ns
     - 0.233 ns
   * - insertion, skew at tt
     - 2.383, 1.206 ns
     - 1.579, 0.140 ns
   * - insertion, skew at ff
     - 1.645, 0.835 ns
     - 1.084, 0.103 ns
   * - worst setup at ss
     - +0.978 ns
     - +1.126 ns (TNS 0)
   * - worst hold at ff
     - -0.450 ns
     - +0.112 ns
   * - clock pin slew at tt
     - 0.130 ns
     - 0.083 ns
   * - standard cells, area
     - 44,080, 340,980 um2 (placement)
     - 44,925, 356,999 um2

Both tree figures come from the same script as the trial's, which now also
reads the SDC with the port budgets of a built tree, as sign-off does. Setup
and hold slacks include the SRAM paths, which rest on the macros' typical view,
so they are estimates. Against the placement the stage added 845 cells and
16,019 um2 (4.7%): 9 trunk buffers, 22 tap buffers, 29 gate copies, 515
buffers of the tree builder, 160 delay cells, 15 repair buffers on the gate
enables and 95 hold buffers.

Two traps on the way
--------------------

The first repair ran with both corners in one session. Hold repair then found
421 endpoints down to -1.364 ns and put in 714 buffers. The capture side of
``control.registers.read_word[0]_reg`` showed the slow corner's trunk delays
(0.427, 0.441, 0.469 ns) in a report of the fast corner: ``clk_lite``, being
generated at the gate copies, took the slow corner's latency up to them. The
stage now repairs hold in a session of the fast corner alone, where 94
endpoints missed by up to 0.065 ns and 95 buffers fixed them.

The gate copies' test enables hang on ``scan_en``, which both SDCs hold
constant, and the resizer leaves a constant net alone, so the first repaired
tree had a 2.66 ns slew at every copy's ``SCE``. The stage frees ``scan_en``
while ``repair_design`` runs.

Scan input and the failing check
--------------------------------

The same stage on the stitched placement (``CTS_INPUT = 5_1_scan``, in a
scratch folder) took the four lockup latches as sinks and gave 2.778 / 0.251,
1.574 / 0.139 and 1.083 / 0.100 ns of insertion and skew at ss, tt and ff.
There the worst setup at ss fell from 1.097 to 0.255 ns after hold repair,
because the fast-corner session put a 1.59 ns delay gate on ``scan_in[6]``,
whose functional budget is 10 ns.

With the skew limit set to 0.2 ns the report script stops, as it must::

    Error: clock_tree_report.tcl, 85 clock tree at ss_100C_1v60: skew 0.233 ns over 0.200 ns
    make: *** [flow/cts.mk:34: build/a/reports/6_clock_tree_ss_100C_1v60.txt] Error 1

Not checked
-----------

Routed or extracted parasitics, and the trunk's routing on met3 and met4.
Shift mode, since both repair sessions read only the functional SDC.
Equivalence with the gate copies, sign-off's ``clocks`` and ``electrical``
checks, revision B, and the clock power and IR drop of the added cells. Hold
repair at the fast corner does not see setup at the slow one, which the
report script reads afterwards.
