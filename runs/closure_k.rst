Reset edges at the ports, and run r5
====================================

Two faults at the ports at the fall of a reset were found by reading the
RTL against the interface's rule that no port accepts a transfer while the
logic behind it is in reset. This record gives the faults, the RTL change
that mends them, the bench cases that show them, and run r5, which lays out
both revisions again from the changed RTL and signs them off.

The faults
----------

``s_axis_tready`` was cleared by the synchronized reset that clears the
input stage. With ``rst_n`` falling between ``clk`` edges 0 and 1, the
synchronizer's stages take the 0 at edges 1 and 2, and edge 3 clears the
domain. The ready was still high at edge 3, so a beat offered there was
transferred, and the same edge cleared the input register's valid. Where
that beat was beat 0 of a burst, the burst detector went on with beats 1
to 3,071, which the idle block discarded, and no packet came.

The register file raised ``awready`` and ``wready`` at the ``clk_lite``
edge that saw both valids (L0), and at the next edge (L1) wrote its
registers, cleared ``IRQ_STATUS`` and ``ERROR`` bits, loaded
``IRQ_ENABLE`` and raised ``bvalid`` on the registered ready alone. A master
in reset drops its valids (*AMBA AXI and ACE Protocol Specification*,
section A3.1.2), so with ``lite_rst_n`` falling between L0 and L1 the write
was performed at L1 with no handshake at the ports, and a burst whose beat 0
came before the lite reset acted at L3 copied a ``SPREAD_CODE`` that was
never written. A read whose ``arvalid`` dropped so still raised ``rvalid``.

The RTL change
--------------

Commit ``e87a956`` cleared the readies from a second output of
``reset_sync``, low while either stage is low, so that they fell at the
second edge. Sign-off's crossing check refused it on the synthesized
netlist, since a synchronizer's first stage must feed only its second::

    FAIL  crossings    4 of 6 items passed, 12 s
        fail reset/rst_n: rst_n to main_reset_sync.stage_1_reg: stage 1 of 2 (main_reset_sync.stage_1_reg) must feed one flip-flop of its own clock and nothing else, and feeds control.s_axis_tready_reg, main_reset_sync.stage_2_reg

No synchronous clear can act at the second edge without the first stage.
Commit ``99419a2`` gives the four readies an asynchronous clear from the
synchronizer's output (the last stage, or the pin in shift mode), so each
falls just after the second edge and rises at the first edge out of reset,
as before, and each is still one flip-flop next to its pin. The register
file acts on ``write_taken`` (``write_ready`` with ``awvalid`` and
``wvalid``) and ``read_taken`` (``read_ready`` with ``arvalid``). On the
synthesized netlist of ``99419a2`` the crossing check passed, 6 of 6 items.
Scan replacement maps the three new ``dfrtp_1`` registers (``wready`` is
``awready``'s register) to ``sdfrbp_1``. Their release is timed as a
recovery check; the fall at the pins goes through the clear pin, which
static timing does not follow, and the integration notes say so.

RTL freeze is declared again at ``99419a2``.

Bench cases
-----------

The resets runs end with four cases (commit ``2ebd3fd``): beat 0 offered
for the third ``clk`` edge after a ``rst_n`` pulse of 4 cycles, which must
be taken in the first cycle out of reset and give its packet; a write of
``SPREAD_CODE`` with a read, a write of ``IRQ_ENABLE``, and a W1C of
``DONE``, each given its ready at L0 and its valids dropped with a
``lite_rst_n`` pulse of 8 cycles before L1, with a burst whose beat 0 is
taken at L1 or one ``clk`` edge later. The bench's AXI4-Lite master now
drops its valids at the fall of ``lite_rst_n``, and its monitor fails a
``bvalid`` or ``rvalid`` with no transfer open. The registers run writes
every RW register just before a lite reset and reads its reset value after
it, and writes aliases above the map; the inject run clears the ``ERROR``
and ``IRQ_STATUS`` aliases.

On the RTL of ``6dff981`` with the new bench (a scratch copy, ``signoff run
--only design,bench``), both resets runs failed. Seed 1 gave, among others::

    BENCH FAIL beat 0 offered for the third clk edge after rst_n fell at cycle 67376: taken while the clk domain is in reset
    BENCH FAIL fabric edge 35283: bvalid with no write taken
    BENCH FAIL fabric edge 35283: rvalid with no read taken
    BENCH FAIL case workload burst 0: 128 of 132 packet words differ
    BENCH FAIL write of 0x00000001 to 0x024 dropped by lite_rst_n in phase 0: irq 0 after fabric edge 40420, before the reset acts

On ``99419a2`` with the same bench, ``signoff run --only
design,bench,coverage,mutants`` passed every group: bench 15 of 15,
coverage 99.60% of lines and 99.43% of branches, mutants 27 of 30 caught
(control 20 of 20), with the three survivors of :doc:`mutants` on lines
that the change did not touch. The bench's runs simulate 500,986 cycles
together, against 458,664 before.

The same bench on the synthesized netlist of ``99419a2``, linked in
OpenROAD and given to sign-off as a stand-in final database (``signoff run
--only gatesim`` in a scratch copy), passed 24 of 24 items, from random and
all-ones starts. The routed netlist was not simulated, since none exists.

Draws with other seeds were run on ``e87a956``'s RTL while the bench was
written. Two survivors there (``write_taken`` inverted for ``INJECT``, and
``write_word[8]`` stuck in the ``ERROR`` compare) led to the registers and
inject additions, which catch both. One survives still: ``reset_n_in``
stuck at 0 in the ``test_mode`` arm of ``reset_sync``, since the bench never
raises ``test_mode``; the scan shift simulation drives that arm. A mutant
that drops only one of ``awvalid`` and ``wvalid`` from ``write_taken`` has
no legal stimulus that shows it, because a master drops both together, so
it survives wherever a draw picks it.

Run r5
------

Run r5 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
``99419a2`` with an empty build folder. The route and ECO stages take 12
threads (``ROUTE_THREADS``), since revision B routes alone, and the two
revisions' sign-off runs go side by side. Revision A reached its stitched
netlist in four minutes, and revision B its global route 28 minutes after
the start. The global route overflowed by 1,358, against 92 in run r2 on
the RTL of ``6a76f09``::

    met1            285518        148484           52.01%             3 /  1 / 246
    met2            254020        132741           52.26%             0 /  3 / 683
    met3            236132         92523           39.18%             3 /  0 / 183
    met4            161711         32011           19.80%             0 /  2 / 246
    Total           937381        405759           43.29%             6 /  6 / 1358

Setup on the global route's parasitics was -2.755 ns before the repair and
-2.916 ns after it (-2.206 and -2.189 ns in run r2). The detailed route's
markers after its first nine passes, about seven minutes each at 12
threads, were 65,909, 46,891, 42,812, 20,174, 12,105, 9,291, 7,489, 6,453
and 5,667, which is the course of revision A's own route in
:doc:`closure_g` that stalled at 1,625. The run was stopped there, 1 h 32 min
after its start.

``scripts/route_demand.tcl`` on the global route puts 846 of the overflow
over ``F1``, 591 of it on the bank's nets and 78 on the bank's nets to
``K``, and 164 over ``K``, all on the bank's nets. Counted by the place of
each cell against ``F1``, the placer had put 3,837 of the bank's cells
north of ``F1``, 1,912 east of it and 2,794 south of it, in the south
strip west of ``F1``'s east edge, together with 1,807 of the control
unit's. ``F1`` reaches the core's west edge, so every net between the two
parts of the bank and from the south part to ``K`` crosses ``F1``, whose
met1 and met2 are taken, and the global route led bundles of them across
it (up to 40 wires across one boundary). We take the split for the placer's
path: the RTL change touched only three registers and their cones.

Trial t1: the south strip west of ``F1`` kept free
----------------------------------------------------

Trial t1 took run r5's build up to revision B's pin stage (revision A's
stitched netlist among it) and placed revision B with a soft placement
blockage over the south strip west of ``F1``'s east edge, the region that
``flow/scripts/place.tcl`` already names. The region's share of cells at the
start of the global placement fell from 45.6% to 1.2%, and the neighbouring
regions took them (south strip east of ``F1`` 45.7% against 42.4%, band
between ``F1`` and ``F0`` 48.4% against 44.1%, north strip 45.7% against
42.8%). The bank kept 1,664 cells south of ``F1``, in the west channel
beside ``B0`` and the rows just under ``F1``, which the blockage leaves
open. The global route overflowed by 153::

    met1            285307        141586           49.63%             2 /  1 / 24
    met2            254020        123326           48.55%             0 /  4 / 66
    met3            236132         95819           40.58%             2 /  1 / 35
    met4            161711         33006           20.41%             0 /  2 / 28
    Total           937170        393737           42.01%             4 /  8 / 153

Setup on the global route's parasitics was -2.380 ns before the repair and
-2.353 ns after it (TNS -120.4 ns), on the discriminator's product
registers, the endpoints that the last ECO's sizing and useful skew closed
in run x3.

Commit ``4e9b42a`` makes the blockage a setting of revision B
(``PLACE_SOUTH_WEST_BLOCKAGE``). Revision A's placement serves only to
order the scan chains, so it keeps no such blockage and the stitched
netlist stays as it was. Trial t1 was then run again from revision B's
placement at that commit and went on through the layout stages.

Revision B's detailed route at ``4e9b42a`` ended clean after 29 passes,
in 1 h 27 min at 12 threads (6 h 25 min of processor time), with
2,812,194 um of wire (run r2: 2,591,530 um in 20 passes). The markers after
each pass::

    60835 42743 39923 16241 7883 5063 3404 2652 1976 1518 825 466 363 234
    177 158 126 225 77 21 11 4 4 4 4 4 2 2 0

The ECO stages on the extracted route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
     - Time
   * - setup, ss_100C_1v60, func (277 cells sized up)
     - -1.652 ns, 136 slew or capacitance misses
     - -0.172 ns, 120 misses; detailed route clean after 24 passes
     - 46 min
   * - hold, ff_n40C_1v95, func
     - -0.014 ns (6 endpoints)
     - -0.013 ns (RSZ-0064), on a scan input (``queue[3][15]_reg/SCD``)
     - 5 min
   * - hold, ss_100C_1v60, shift
     - +0.153 ns
     - +0.153 ns
     - 1 min

The recovery and removal checks of the four readies' clears passed at
every stage (removal +0.44 ns at ff on ``s_axis_tready``). The antenna
stage found 575 nets over the ratio and put in 2,646 diodes in its first
round. That round's detailed route had 17,152 markers after its first pass
and 640 after its ninth, 24 minutes in (17,152, 5,240, 4,706, 2,310, 1,419,
1,096, 942, 792, 640), and trial t1 was stopped there, about 3 h 45 min
after its placement started. Its build folder holds revision A
through its stitched netlist (run r5's, at ``99419a2``) and revision B
through the shift-mode hold ECO, at ``4e9b42a``, and nothing after that
commit changes a stage's inputs.

Stage times: 4 min to revision A's stitched netlist, 28 min from the start
to revision B's global route, 87 min of detailed route (about 65 min in run
r2 at seven threads) and 52 min of timing ECOs. Run r2's whole ``make
signoff`` took about 5 h 50 min, of which about 2 h 20 min were the antenna
stage and 45 min the slew ECO, so a whole run on this route is expected to
take over six hours.

What was not run
----------------

No layout of the RTL of ``99419a2`` reached the antenna stage's end, so
neither revision has a final database, sign-off run, hand-off views or
abstract comparison on it. The side-by-side sign-off of the two revisions
(``make signoff``) has not run yet. The routed netlist was not simulated.
