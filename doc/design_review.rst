Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below changed the plan. The
second table holds cases found later by reading the plan and the
requirements, and what became of each. In both tables the last column names
the test, script or run record that covers the case, and says plainly where
a part is not covered yet. Each entry was checked by reading the bench task,
script or record that it names. The column of the arrangement review further
down was not checked in this way.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - An 8-bit checked adder with kept check wires came out of Yosys and ABC
       with its error output tied to 0, and with an injection XOR the error
       became the OR of the injection bits. A stuck carry was never flagged
       and equivalence still passed.
     - Check carries, their inverters and the double-rail checker are kit
       cells instantiated with keep attributes.
     - ``scripts/check_checker.py`` on the synthesized netlist (``make
       checker``, part of ``make ci``) and on the final one (``make
       signoff``); its ``--merge-one`` option joins one check carry to its
       normal carry so that the check fails, but no record keeps that
       output. Bench run ``test=inject``: a check carry, then a predicted
       parity, injected into the strongest hypothesis, and the predicted
       parity of each of the 16 accumulators in turn. Before that last
       sequence was added, the run passed ``gatesim`` on the synthesized
       and final netlists in the whole sign-off of the run record *Slew ECO
       on the repeatable netlist: revision A signed off again*
   * - R2
     - high
     - At the most positive offset the last prompt and late samples fall in
       beats 3,072 and later, which would select a seventh buffer macro that
       does not exist.
     - The buffer returns zero for words outside 0 to 3,071, and the model
       does the same. The prompt moves at most ``PROMPT_LIMIT`` samples.
     - bench runs ``test=offset_min`` (hypothesis 0, ``d = -4``) and
       ``test=offset_max`` (hypothesis 7, ``d = +3``, ``PROMPT_LIMIT`` 3),
       each packet compared word for word with the reference model. In
       ``offset_max`` the re-despreader reads past word 3,071 (the RTL
       probes saw its last window end at sample 6,147, in word 3,073)
   * - R3
     - high
     - A 256x32 macro turned by 90 degrees has its met4 supply rails parallel
       to the met5 straps, so no strap reaches them.
     - Every macro is placed unrotated. ``F0`` and ``F1`` stand side by side
       (R0 and MY).
     - ``scripts/check_floorplan.py`` (``make floorplan_check``, part of
       ``make ci``) fails a macro turned by 90 degrees (any orientation but
       R0, MX, MY and R180); sign-off ``macros`` and ``grid`` passed in the
       whole sign-off of the run record *Slew ECO on the repeatable
       netlist: revision A signed off again*
   * - R4
     - high
     - With buffers every 400 um and macro pins hung on the register taps, a
       sink 3.3 mm from the clock pin arrives near 3.9 ns and macros arrive
       about 1 ns before their registers.
     - Trunk segments of 600 to 800 um, a delayed tap buffer for each macro
       pin, taps balanced by script, and a trial tree at the floorplan stage.
     - ``scripts/clock_tree_report.tcl`` on the trial tree (run record
       *Trial clock tree at placement*) and on the extracted final database
       in ``make signoff`` (insertion 3.405 ns, skew 0.402 ns at ss in the
       run record *Slew ECO on the repeatable netlist: revision A signed
       off again*); sign-off ``clocks``
   * - R5
     - high
     - In revision B one logic region holding the bank, control,
       re-despreader and buffer logic started at 67%, above what met1 to met4
       can route.
     - Regions are budgeted from each unit's cell count, at most about 60% in
       revision B, and a revision B trial runs through global route.
     - the density by region that placement writes
       (``reports/5_place_density_start.txt``); the run record *Revision B
       trial* found no region above about 60% on the plan's arrangement. Not
       covered for the present arrangement: there revision B starts at 66%
       and its global route overflows at the 30% outline (run record
       *Revision B at the 30% outline*), an open row of the pending list
   * - R6
     - medium
     - The first north row needed 2,329 um of a 2,330 um core, and with 40 um
       gaps only. At the estimated cell area the row does not fit.
     - The outline follows from the trial synthesis's real area, with 60 um
       gaps, and another arrangement is chosen where the row does not fit.
     - run record *Trial synthesis and the hypothesis count*; derivation in
       :doc:`floorplan`. The outline in use starts at 30% utilization, not
       the specification's about 40%, because the route overflows at 40%
       (pending list row ``starting_utilization``)
   * - R7
     - medium
     - A pin register on ``clk_lite_en`` opens the lite clock gate one cycle
       late, so ``clk_lite`` rises on the fabric clock's falling edge and an
       AXI4-Lite input has 0.03 ns inside the block. Neither timing nor a
       zero-delay bench sees it.
     - ``clk_lite_en`` drives the gate's enable directly, with a budget
       against ``clk``.
     - the bench's assertion, in every run, that AXI4-Lite outputs change
       only at the modelled fabric clock's rising edges. Seen to fail with
       ``clk_lite_en`` registered at its pin in a copy of the RTL (run
       record *Bench, coverage and mutants*)
   * - R8
     - medium
     - Hypotheses with positive offsets finish their last sub-block in
       payload beats, so choosing the strongest at beat 1,023 reads stale
       words of ``K``.
     - The estimator starts when the last of the ``N_HYP x 32`` dumps has
       been written and summed.
     - bench run ``test=gap``: case ``offset_max`` (strongest hypothesis 7,
       the most positive offset) with 200 cycles without input before beat
       1,024, packet compared with the model
   * - R9
     - medium
     - Revision A is taller than B, and a full-width met5 strap in the top
       strip of A ends on the east and west edges of A only, so the kept
       edges of the two abstracts differ.
     - No pin, signal or supply, lies in the top 5% of revision A, and the
       met5 straps are laid from the south edge with the same pitch and
       offset in both revisions.
     - ``scripts/check_floorplan.py`` fails any pin of the east, south or
       west edge above revision B's height. ``scripts/compare_abstracts.py``
       compares the pins and met5 supply straps of both revisions and passed
       on their pin-stage abstracts (run record *Revision B at the 30%
       outline*, Abstracts). At hand-off, ``make signoff`` compares the two
       revisions' routed abstracts; in run r2 of ``runs/closure_i.rst`` the
       comparison passed (``runs/closure_i_abstracts.txt``)

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - Id
     - Case
     - Outcome
     - Covered by
   * - S1
     - The Doppler handed to the re-despreader had no reference time. With a
       nonzero rate, a re-despreader loaded with the preamble's Doppler
       turns every payload symbol further than the last.
     - Fixed in the specification and model. The record's Doppler refers to
       the first preamble chip of the strongest hypothesis, and the
       re-despreader's phase is that of sample ``n' = 2047`` when it starts.
     - ``model/check_accuracy.py`` (``make accuracy``, part of ``make ci``):
       residual payload phase of noise-free bursts within 20 degrees for
       ``d >= 0`` and ``d < 0``, with the range's corner rates of both signs
       and random rates; bench run ``test=edges`` (rates of
       ``+-1792 x 2^-16`` at Doppler ``+-0.4``), RTL compared with the model
   * - S2
     - A rate taken from a whole bin of adjacent lag products is wrong by up
       to half a bin, which leaves about six turns of phase across the
       payload.
     - Fixed. Lag products over 16 sub-blocks give 16 times the resolution,
       within a stated rate range, and both peaks are interpolated to a 32nd
       of a bin. With 16ths the corner at ``+-1784 x 2^-16``, with the last
       preamble sub-block exactly at half a cycle, read the rate one unit off
       and left 20.8 degrees. In 32nds it leaves 8.3 degrees.
     - ``model/check_accuracy.py``, random rates and 44 exact half-bin
       bursts at both edges of the rate and Doppler ranges; bench run
       ``test=edges`` (case ``half_bin``, eight bursts at ``+-1784 x 2^-16``)
   * - S3
     - An asynchronous reset of one domain clears its flip-flops at any time
       relative to the other domain's clock, so a configuration copy or an
       event crossing can see a mixture of old and reset values.
     - Fixed. Both resets are synchronized in their own domain, asserted and
       released, and act synchronously.
     - bench runs ``test=resets,seed=1`` and ``seed=2``: ``lite_rst_n``
       alone twice in a burst, once in each ``clk`` phase of
       ``clk_lite_en``, with a read held across it; both resets together
       (seed 1) or up to six cycles apart in either order (seed 2). The
       phase of ``rst_n`` alone is not chosen, only printed. In both runs
       ``rst_n`` also falls with a packet's last word held by the receiver
       and taken at the second ``clk`` edge after the fall, one edge before
       the reset acts: the word must be the packet's last, and with
       ``IRQ_ENABLE.DONE`` set, ``irq`` must stay low for 40 cycles after the
       release, ``IRQ_STATUS.DONE`` clear and ``BURST_COUNT`` 0
   * - S4
     - After ``rst_n`` alone in mid-burst, the rest of the burst could hang
       the input or be taken as a new burst, and the output packet is cut
       before ``m_axis_tlast``.
     - Fixed in the specification. The idle block accepts and discards beats
       until ``s_axis_tuser``, and the receiver drops a partial packet on
       ``rst_n``.
     - bench run ``test=resets``: the source keeps sending the abandoned
       burst's beats through and after ``rst_n``, once while receiving, once
       while estimating and once while the packet is being sent, and the
       block must discard them and deliver the next burst's packet

Review of the second macro arrangement
--------------------------------------

The plan's arrangement failed global route (overflow 65,205), so the macros
were arranged again: the free part of the band between the FFT memories, a
routing channel between ``F0`` and ``B5``, rows in revision A's top strip,
and all AXI4-Lite pins under one gap (:doc:`floorplan`). The change was
reviewed in the same way, on its scripts and its first placement and global
route, by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - high
     - The channel's rows were removed by their x span only, which also
       removed every row of the gaps ``B1``-``B2`` and ``B3``-``B4``. Tie
       cells of ``B1`` to ``B4`` then sat up to 1.4 mm from their pins, and
       ``B2``'s and ``B4``'s address drivers 700 um away.
     - Fixed. Only rows within the band's height are removed.
     - region densities of the placement (the gaps hold cells again)
   * - N2
     - high
     - Revision B keeps strips of 59 um with this arrangement. Its placement
       starts at 66% of its row area (68% in the band), and its global route
       overflows by 18,382, against 135 for revision A.
     - None yet. Revision B needs its own arrangement or outline, and stays
       open. At the 30% outline, on revision A's stitched netlist, its
       global route overflowed by 8,775 (``runs/revision_b_30.rst``).
     - revision B trial in the run record of the macro arrangement;
       ``signoff/pending``
   * - N3
     - medium
     - The clock tree stage took its input from the scan stage, which exists
       only for revision A, so revision B stopped after placement. Revision
       B also starts from the unstitched netlist.
     - The tree stage starts from revision B's placement, which holds
       revision A's stitched netlist since commit ``a6a9840``
       (``runs/revision_b_30.rst``).
     - ``make REVISION=b cts`` reads its rules
   * - N4
     - medium
     - One constant-0 net feeds 16 checker carry inputs, so it was kept from
       the resizer, and one tie cell drove 40 pins over 1.3 mm, among them
       ``K``'s unused port.
     - Fixed. Nets driven by a tie cell are not kept, and every load gets a
       tie cell of its own.
     - ``scripts/check_checker.py`` on the routed netlist (carries keep
       their own drivers)
   * - N5
     - low
     - The farthest sinks lie 3.0 mm from the clock pin (``B4``'s read
       registers), beyond the plan's 2.9 mm, with the plan's model giving
       3.25 ns.
     - None needed while the measured tree holds. The tree measured 2.69 ns
       and 0.234 ns of skew at ss with estimated parasitics.
     - ``scripts/clock_tree_report.tcl`` on the extracted final database
   * - N6
     - low
     - Symbol output registers stand up to 1.15 mm from their pins, and
       ``B3``'s read data is registered 750 um away across the band, with
       4.4 ns of slack in a half-cycle path of about 5 ns.
     - None. Every budget holds, and the read paths' figures rest on the
       SRAMs' typical-only model.
     - sign-off ``slack`` on the routed database

Review of the third macro arrangement
-------------------------------------

The routing-demand count (``runs/route_demand.rst``) led to a third
arrangement, in which the payload's buffer macros stand in the south row and
``K`` stands in the middle of the north row (:doc:`floorplan`, section
"Third arrangement"). Before its runs it was reviewed by an engineer who had
only the requirements and the floorplan document, working numeric cases by
hand. Nothing was built for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - Moving macros between places leaves every column's free height as it
       is. At the fullest crossing's demand of 636 to 715 tracks, a column of
       three 512x32 macros has about 606 free tracks at revision A's 40%
       outline and 383 in revision B there, so no three-row arrangement
       routes at 40%, and revision B would start at about 59% of its rows.
     - Judge the arrangement at the 30% outline. Keep one global route at
       40% to record the figure. Revision B's route needs more strip height,
       which only the outline gives (about 1.42 to 1.45:1 at the present
       width).
     - third arrangement's global routes at 30% and 40%
       (``runs/third_arrangement.rst``); the outline of both revisions
   * - T2
     - high
     - The arrangement is a swap of ``K`` with one north buffer macro. The
       frozen netlist multiplexes all six read buses, so 64 read nets still
       cross the band (``B0`` and ``B1`` instead of ``B3`` and ``B4``), and
       ``B1`` is read at negative code offsets. The claim of 600 um from the
       estimator to ``K`` and both FFT memories is wrong (about 725 to 757 um).
     - The rationale in the floorplan document is corrected.
     - floorplan document, section "Third arrangement"
   * - T3
     - high
     - The bank's densest part moves onto the ``F0`` column, which already
       carries about 300 tracks of other flows, so that column may reach
       115 to 148% of its tracks in revision B at 30%, and revision A at 30%
       could lose its clean route.
     - Judge the arrangement by the fullest column of both revisions against
       the present arrangement at the same outline, on the same flow.
     - third arrangement's global routes with the routing-demand count
   * - T4
     - medium
     - The farthest sinks stay where they are (the north-east macro's read
       registers, about 3.4 ns by the plan's model at 30%), but about half of
       the bank's flops move from 1.2 to 2.0 mm of trunk to 2.0 to 2.9 mm.
     - Read the tree's insertion delay and skew if the arrangement is taken
       further.
     - not run: the arrangement was not taken past global route
   * - T5
     - medium
     - The east pins start 30 um above the south row. In revision B at 40%
       the south strip under ``B5`` is about 64 um, so the top of the 48 um
       row of east pins would face ``B5``'s east edge.
     - Derive the east row's offset from revision B's south strip before any
       run at 40% is taken further. At the outlines that were built the strip
       is over 120 um high.
     - floorplan check of both revisions (pins on their edges);
       ``scripts/compare_abstracts.py``
   * - T6
     - low
     - At 40% the west channel and the two gaps share 128 um, against 217 um
       at 30%, and the document does not give their split.
     - The 40% figures are recorded only as a bound (T1).
     - third arrangement's global route at 40%
