The clock tree's west channel, npc.2 and the FFT memories' pin edges
=====================================================================

This record follows :doc:`closure_g`. Its whole run of both revisions at the
26% outline failed sign-off on the same items in each: slew at the FFT
memories' data pins, one capacitance pin, clock slew at the typical corner,
one npc.2 marker, and the die-area goal. The project's own tree report read
the insertion delay and skew over the specification's 3.5 ns and 0.7 ns.
We read the causes on revision B's last ECO database of that run, tried the
tree on revision B's placement, and then built revision B again from its
placement.

The clock tree
--------------

The own report on the last ECO database at the slow corner, with the
hand-off parasitics::

    corner ss_100C_1v60: 4997 sinks, insertion 4.773 ns at despreader_bank.dump[95]_reg/CLK,
      earliest 3.938 ns at despreader_bank.hypothesis[7].correlator.rail[1].accumulator.sum[13]_reg/CLK,
      skew 0.835 ns

The latest sinks were those of one tap group, the fourth part of the bank's
481 registers around the tap ``west_north``. The taps stood along the strips
only, so the registers in the west channel beside K joined the strip's tap,
and that part ran 400 um up the channel and 500 um along the strip. Its gate
copy stood at (104.9, 1283.8) in the channel, and the tree builder's root
buffer for it at (311.0, 1077.1) in the strip, 413 um away. The gate drove
that wire in 1.07 ns with 0.75 ns of slew. The leaf buffers stood in the
strip too, up to 450 um from their sinks, which gave the clock slew of
181.9 ps at the typical corner. The slow path, routed::

    clk (in)                                  0.330  (buf_4 driving cell, 0.097 pF)
    clock_trunk_root/Y          clkinv_16     0.562  (0.587 pF)
    clock_trunk_north_1_repeater_1/Y          0.577
    clock_trunk_north_1_taps_2/X clkbuf_16    0.600
    bank_clock_gate.gate_west_north_4/GCLK    1.071  (0.165 pF, slew 0.751)
    clkbuf_0_bank_clock_west_north_4/X        0.693
    clkbuf_4_4_0_bank_clock_west_north_4/X    0.444

Every other tap was balanced to this group with delay cells. On the tree
stage's estimates it was the latest tap before balancing at 3.78 ns, and the
next was at 3.35 ns.

Trials of the tree stage on revision B's placement (``flow/scripts/cts.tcl``
alone, slow corner, placement estimates):

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest tap before balancing
     - Result
   * - :doc:`closure_g`
     - 3.780 ns (``west_north_4``)
     - 284 delay cells, taps at 3.56 to 3.78 ns
   * - taps in the west channel, one root cell for each branch
     - 3.478 ns
     - the port's driving cell then drove two clkinv_16
   * - the same, 500 um trunk segments, four taps for each trunk end
     - 3.744 ns
     - more stages, each no faster
   * - taps in the west channel beside B0 and K
     - 3.300 ns
     - taken

The widest register leaf of the chosen tree reaches 155 um from its driver,
against 534 um for the clk_lite leaf that the last ECO used to split by name.
The last ECO now names no leaf.

Routed, this tree still read far over its estimate. Revision B built with
it from its placement (commit ``9c2a1dc``, run h below) gave, after the
first ECO, with that stage's extraction at the slow corner::

    corner ss_100C_1v60: 4997 sinks, insertion 4.201 ns at control.lite_pre_code[58]_reg/CLK,
      earliest 3.433 ns at estimator.rate_estimate[12]_reg/CLK, skew 0.768 ns

Most of the gap lay in the first two stages. The root stood in the first
row north of B0, on B0's pin edge, and drove the two branches east along
that edge. On the placement's estimates the root and the repeater after it
took 0.40 and 0.31 ns with 0.23 pF on the root. Routed they took 0.62 and
0.64 ns: the root's net had been led 2,678 um round B0, down the west
channel, east along the die's margin under B0 and back up the gap between
B0 and B1 (0.587 pF). Its global route guide already went so, since the
strip's met3 is full along B0's pin edge and the clock nets route on met3
and met4 only. Moved to the middle of the strip, the root's guide still
went under B0 (guide box down to y = 0). So the trunk now takes that way on
purpose: the root stands beside the clock pin in the west channel next to
B0, its net runs along the margin to a second cell at the foot of the gap
between B0 and B1, and both branches go north from there. On revision B's
global route with this trunk the root's guide runs straight along the
margin (103 to 862 um in x, 0 to 48 um in y), the gap cell's up the gap,
and the overflow is 164 against 185.

The own tree report had read this run's figures once from a SPEF that did
not match the database (the ECO stages rename nets), and gave 2.521 ns
with 616 drivers unannotated, the trunk among them. It now stops when a
clock cell's output has no parasitics. Its guard fails on that pair and
passes on a matching one (below).

npc.2
-----

Sign-off's marker stood between ``redespreader._29802_`` (o21ai_1) and
``redespreader._29247_`` (and2_0), which abut::

    edge-pair: (1084.84,515.425;1084.84,515.942)|(1084.68,515.725;1084.68,515.425)

The and2_0's NPC reaches its left edge only up to 1.345 um of the cell's
height, and continues 0.16 um inside the edge above that. The o21ai_1's NPC
reaches the shared edge up to 1.645 um, so the two shapes stand 0.16 um
apart where the rule asks 0.27 um. ``scripts/npc_edges.py`` puts a neighbour
with NPC along the whole edge beside each cell of the kit's library and
counts the markers that the cell alone has not. It finds two cells: and2_0
on its left side and conb_1 on both. Its self-test catches a stepped cell
and passes a clean one::

    self-test: clean cell [], stepped cell ['left']: pass
    sky130_fd_sc_hd__and2_0 left
    sky130_fd_sc_hd__conb_1 left right
    2 cells break npc.2 beside a neighbour

The flow padded only conb_1. From the tree stage on, and2_0 keeps one free
site on its left (``NPC_PAD_LEFT``). The placement stage is unchanged, so
that revision A's stitched netlist and both placements stay as they were.

Slew at the FFT memories' data pins
-----------------------------------

The four worst pins were all data inputs of F1 and F0. Their nets had been
routed round the die in the first detailed route, before any ECO:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at ss
     - Route
     - Route rerouted alone
   * - F1 ``din0[13]``
     - 5.692 ns
     - 4,108 um, by the die's south and west margins
     - 4,094 um
   * - F1 ``din0[27]``
     - 4.233 ns
     - 3,369 um
     - 3,374 um
   * - F0 ``din0[19]``
     - 2.092 ns
     - 2,220 um, over K to the core's top edge
     - 2,226 um
   * - F0 ``din0[23]``
     - 1.712 ns
     - 2,167 um
     - 2,182 um

The driver of F1 ``din0[13]`` stands 275 um from its pin. We destroyed the
wires of these four nets and of three scan outputs on the last ECO database
and routed them again alone (incremental global route, then the detailed
router), and they took the same ways. So the length comes from the
congestion at these pin edges, not from an ECO. The global route's overflow
lies over the macros' pin edges (met2 over macros in 75 cells), at F1's
south-east corner, along B0's north edge and along F0's north edge.

Two changes to F1's place were judged at the global route on revision B,
with the new tree:

.. list-table::
   :header-rows: 1

   * - F1
     - Overflow
     - Wire
     - Setup before repair
   * - flush with the west edge (taken)
     - 185
     - 3.299 m
     - -1.919 ns
   * - 30 um east of the west edge, a channel beside it
     - 190
     - 3.317 m
     - -1.747 ns
   * - 35 um higher
     - 775
     - 3.432 m
     - -3.183 ns

Neither gained, so F1 stays.

The slew ECO
------------

On :doc:`closure_g`'s route the slew ECO's first round took the misses from
18 to 54, three more rounds took 76 minutes and left 26, and its guard
dropped the result. The stage now stops after a round that leaves as many
misses as it found or more.

Runs
----

Three builds of revision B ran from this record's changes, each in a clone
of its commit with its own build folder, at ``ROUTE_THREADS`` = 7 and
``THREADS`` = 2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Reached
   * - h
     - ``9c2a1dc``
     - west channel's taps, and2_0 padding, no named clock leaf, the slew
       ECO's stop; RTL and netlist of :doc:`closure_g`, whose placement it
       takes unchanged
     - see below
   * - h2
     - ``b5b3e45``
     - the root in the middle of the strip above B0
     - global route, overflow 183, setup -1.252 ns after repair; the root's
       guide still went under B0, so the run was stopped in its detailed
       route
   * - h3
     - ``a248455``
     - the root beside the clock pin and the trunk along the margin
     - global route, overflow 164, setup -3.114 ns before repair; stopped in
       its detailed route once the RTL fix of :doc:`late_tail` had come,
       since every later layout rests on the new netlist

Run h routed clean in 22 detailed-route passes (2,552,295 um, against
2,569,363 um in :doc:`closure_g`):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run h
     - :doc:`closure_g`
   * - tree, latest sink on estimates
     - 3.321 ns
     - 3.785 ns
   * - global route overflow; setup after repair
     - 185; -1.291 ns
     - 157; -1.430 ns
   * - setup ECO at ss
     - -0.467 to +0.022 ns
     - -0.438 to -0.055 ns
   * - hold ECO at ff, func
     - -0.057 to +0.003 ns
     - -0.030 to +0.015 ns
   * - hold ECO at ss, shift
     - -0.122 to +0.046 ns
     - -0.602 to +0.022 ns

Run h's slew ECO stopped in its first round: the incremental global route
left the 50 rerouted nets' guides over capacity, and the detailed router
refused them::

    [ERROR DRT-0352] Input route guides are congested.
    Error: eco_slew.tcl, 411 DRT-0352

The stage now ends on such a round and passes its input on. The run was not
restarted. Its last ECO database (``8_5_eco_last``, setup +0.032 ns and 12
slew or capacitance misses on the stage's own extraction) was signed off in
a scratch run below, without the slew ECO and without the last hold ECO at
the fast corner in shift mode.

Run r2: the fixed RTL from an empty build folder
-------------------------------------------------

``make signoff`` in a clean clone of ``acddee2`` (the RTL fix of
:doc:`late_tail` and every flow change above), from an empty build folder,
started at 21:27 UTC. Synthesis gave 42,620 cells, and revision A's
placement and scan stitching were done again on that netlist, so revision B
was placed anew.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree, on the placement's estimates
     - taps 3.100 to 3.341 ns after balancing
   * - global route
     - overflow 92 (3.32 m); setup -2.206 ns before repair, -2.189 ns after,
       41 slew or capacitance misses
   * - detailed route
     - 0 markers after 20 passes (2,591,530 um)
   * - setup ECO at ss
     - -1.364 to -0.059 ns
   * - hold ECOs
     - +0.077 ns at ff in func, +0.114 ns at ss in shift, nothing to do
   * - routed tree at ss, own report on the setup ECO's extraction
     - insertion 3.433 ns, skew 0.509 ns, clock pin slew up to 0.156 ns

The own report on the routed tree::

    parasitics: 449 drivers unannotated, none of them a clock cell's
    corner ss_100C_1v60: 4998 sinks, insertion 3.433 ns at redespreader.correlation[1].correlators.prompt_real[8]_reg/CLK,
      earliest 2.924 ns at estimator.search.divider.numerator[11]_reg/CLK, skew 0.509 ns

That is within the specification's 3.5 ns and 0.7 ns at the slow corner,
against 4.773 and 0.835 ns in :doc:`closure_g` and 4.201 and 0.768 ns in run
h. The margin of 0.067 ns at ss is small. The typical and fast corners were
not read, since their parasitics come only with the hand-off views. The run
was in its antenna stage when the session's runs stopped, so it has no
sign-off yet, and its setup miss of 0.059 ns waits for the last ECO.

Scratch sign-off of run h
-------------------------

``signoff run signoff/despreader.toml -D revision=b --out
build/signoff/h-b`` in run h's clone, on ``final.odb`` and ``final.gds``
written from ``8_5_eco_last`` (``make FINAL_INPUT=8_5_eco_last gds``). Its
``[frozen]`` check compared against revision A's final database of
:doc:`closure_g`, since revision A was not grown from run h::

    FAIL  electrical   13 of 19 items passed, 99 s
    PASS  clocks       13 of 13 items passed, 169 s
    PASS  drc          3 of 3 items passed, 905 s
    FAIL  goals        1 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL despreader-b (not signed off): 27 passed; failed: electrical, goals, record

Clock slew was 102.3 ps at the typical corner (181.9 ps before) and the DRC
deck found no ``npc.2`` marker. Antenna passed with the one net that the
antenna stage's own check still counted (met3 side area 1,223 against 400).
Setup was +0.032 ns and hold +0.023 ns (shift, ff). The 12 slew misses at
ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew (ns)
   * - ``scan_out[2]``
     - 2.915
   * - ``place12586/A``
     - 1.385
   * - F0 ``din0[23]``
     - 1.365
   * - ``scan_out[3]``
     - 1.058
   * - ``scan_out[7]``
     - 0.994
   * - B0 ``din0[12]``
     - 0.889
   * - ``wire13245/A``, ``control._4804_/A``, ``control._4877_/A1``
     - 0.814 to 0.818
   * - B2 ``din0[20]``, ``control._4571_/A``, ``control._4822_/A1``
     - 0.755 to 0.786

The scan outputs lead the list. Their drivers stand 1,250 to 1,320 um from
their pins on the west edge, counted along x and y (``scan_out[2]`` is
driven by a buf_16 at (701, 657) for a pin at y = 110). The chains end in
the middle of the die, so we take the cause to be where the stitching ends
each chain rather than the route; the chains' last registers were not
traced. F1's data pins, the worst misses before, are off
the list on this route; F0's ``din0[23]`` remains. The goal row failed on
``die_area_um2``, whose pending row had no key that sign-off reads at this
commit; it is keyed ``despreader:goals:die_area_um2`` now. Not run: the
slew ECO's result (it stopped), the last hold ECO, revision A, the
project's own checks and the abstract comparison.

What is open
------------

- Run r2 on the fixed RTL must go on from its antenna stage to sign-off,
  with revision A grown from it. Its setup miss (-0.059 ns) and slew
  misses wait for the last ECO.
- Slew at the scan outputs: the stitching should end each chain near its
  ``scan_out`` pin, or a buffer should stand at the pin with a repeater on
  the way. This changes revision A's scan stage and so the netlist of both.
- The tree's margin at ss_100C_1v60 is 0.067 ns, and the typical and fast
  corners have not been read on the routed tree.
- Utilization and die area stay as in :doc:`closure_g`.
