Late end of a burst
===================

The bench run ``slow_tail`` holds beats 3,070 and 3,071 of workload burst 0
until the packet's last word has been accepted, then sends burst 1. The
Interface document allows this input (Bursts and packets), but on the RTL of
``52eae9a`` every symbol of burst 1 came out wrong. This record covers the
cause, the RTL change at ``6a76f09`` and the runs before and after it.

Cause
-----

The last window of burst 0 ends at sample 6,139 (word 3,069). The
re-despreader's reader fetches ahead up to the widest bound, so it has
already asked for word 3,070, and the buffer holds that read back until the
word is written. The last symbol needs no sample of it, so the packet leaves
first. The sequencer returns to ``PROCESS_IDLE`` at the packet's end, and
``redespreader_clock_enable`` fell with it, although the re-despreader had
not reported done. Its clock stopped with ``read_valid`` high. The buffer,
which runs on the free clock, then took that read in every cycle once word
3,070 was written. At the next start the reader's clock ran again with the
read still held, and the words of the last of those reads came back after
``launch`` had cleared the reader's queue, ahead of the burst's own words.
We traced it on the RTL with a wrapper around the unchanged bench (lines cut
to the signals shown)::

    cycle 10293 process_state 0 enable 1 done 0 read_valid 1 read_address 3070 read_accept 0 written_count 3070
    cycle 10294 process_state 0 enable 0 done 0 read_valid 1 read_address 3070 read_accept 0 written_count 3070
    cycle 10297 process_state 0 enable 0 done 0 read_valid 1 read_address 3070 read_accept 1 written_count 3072
    cycle 16454 process_state 3 enable 1 start 1 done 0 read_valid 1 read_address 3070 read_accept 1 reserved 1 count 0
    cycle 16469 process_state 3 enable 1 start 0 done 0 read_valid 0 read_address 1033 reserved 4 count 5

The last line shows five words in a queue of four. The fetch ahead itself is
harmless: the word is read from the burst it belongs to, and the next burst
cannot start before beat 3,071 has been written. The fault is that the
sequencer stopped a unit's clock before the unit had finished.

Change
------

In ``control.sv`` a new flag, ``redespreader_running``, is set when the
estimator finishes and cleared when the re-despreader's done is seen, and
``redespreader_clock_enable`` follows it. The packet's end no longer takes
part. The flag is cleared in reset while the enable is still held high, so
the clock stops at the first edge after a reset as before::

    redespreader_running <= estimator_finished || (redespreader_running && !redespreader_finished);
    redespreader_clock_enable <= estimator_finished || (redespreader_running && !redespreader_finished);

In every other run the re-despreader reports done before its packet ends, so
the enable falls on the same edge as before. The probes judge that clock at
every edge, and those runs pass them on both commits. In ``slow_tail`` the
read of word 3,070 is taken in cycle 10,297, done is set in cycle 10,303,
and the enable falls at the next edge.

Results
-------

Sign-off ran as
``signoff run signoff/despreader.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/rtlfix``
on ``6a76f09``, 191 s for the mutants::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 191 s
            note: survivor 5 (all): rtl/control.sv:389: estimator.search.divider.rst_n inverted as the condition of 'if (!rst_n) begin', in the logic of control.bank_clock_ran
            note: survivor 22 (all): rtl/clock_gate.sv:9: bank_clock_gate.test_enable inverted at pin SCE of redespreader_clock_gate.gate
            note: survivor 28 (all): rtl/despreader_bank.sv:256: despreader_bank.write_now inverted in 'write_now && write_hypothesis == HYPOTHESIS_BITS'(h)', in the logic of despreader_bank.pending
    figures: bench_burst_cycles=10201

The items in ``report.json`` read "90 % (at least 85), 27 of 30 caught (0
others proved equivalent, 1 set aside)" and "100 % (at least 70), 20 of 20
caught".

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After, ``6a76f09``
   * - bench runs passed
     - 11 of 12, ``slow_tail`` fails (``06a5167``, ``52eae9a``)
     - 12 of 12
   * - RTL probes (``python3 tb/rtl_probes.py``)
     - 11 of 12, ``slow_tail`` fails (``52eae9a``)
     - 12 of 12
   * - coverage, lines and branches
     - not run (error); 99.60% and 99.52% on ``491e848``
     - 99.60% (1,742 of 1,749), 99.52% (1,044 of 1,049)
   * - mutants, all modules
     - not run (error); 27 of 30 on ``491e848``
     - 27 of 30
   * - mutants, control
     - not run (error); 19 of 20 on ``491e848``
     - 20 of 20
   * - survivors
     - 5, 22, 28, 91 on ``491e848``
     - 5, 22, 28
   * - ``bench_burst_cycles``
     - 10,201
     - 10,201
   * - synthesis, cells and area
     - 42,602 cells, 284,796 um2 (``52eae9a``)
     - 42,620 cells, 284,844 um2

The probes on ``52eae9a`` (``--rtl`` on an export of that commit) failed as
the earlier record shows::

    FAIL test=slow_tail (0.2 s) BENCH FAIL probe: cycle 10295: re-despreader clock stopped while the re-despreader is busy or in reset

On ``6a76f09`` ``python3 tb/rtl_probes.py --out build/ci/probes`` passed 12
of 12, ``slow_tail`` with 2 re-despreader runs judged.

The three survivors are the ones that the mutants record explains, and the
probes catch each of them. The old survivor 91 was the enable expression
stuck at 1. That expression has changed, so the mutant is no longer drawn,
and number 91 is now another mutant, which is caught. The mutant of
``arming_last`` (now number 99) is caught by ``slow_tail``. With the issue
bound left at its widest, the unit issues samples 6,140 to 6,142 once words
3,070 and 3,071 arrive, and its done is set while those three are still in
the rotator's pipeline. The clock stops there, and at the next start they
leave the rotator after ``launch``, so the sample index runs one ahead and
burst 1 fails. The mutants record had expected this
mutant to survive once the clock ran to the unit's done.

Synthesis (``make build/a/1_synth.v``) gave these counts, with the same
target run on an export of ``52eae9a`` for the figures before:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
   * - top level
     - 11
     - 11
     - 196
     - 196
   * - control
     - 3,513
     - 3,505
     - 27,643
     - 27,644
   * - re-despreader
     - 16,206
     - 16,211
     - 95,587
     - 95,587
   * - estimator
     - 12,602
     - 12,632
     - 82,895
     - 82,957
   * - despreader bank
     - 9,086
     - 9,080
     - 67,554
     - 67,547
   * - sample buffer
     - 1,184
     - 1,181
     - 10,922
     - 10,913
   * - total
     - 42,602
     - 42,620
     - 284,796
     - 284,844

That is 18 cells and 48 um2 more (0.02%). Only ``control.sv`` changed, and
it has one flip-flop more (740). The other units differ by 3 to 30 cells
after mapping. On the new netlist, ``python3 scripts/check_checker.py
build/a/1_synth.v --hypotheses 8`` passed ("16 rails"),
``scripts/reset_xcheck.sh build/a/1_synth.v`` printed ``XCHECK PASS``, and
``make accuracy`` passed with the same figures as before, since the model
did not change.

Not run
-------

No layout was built on the new netlist, so the flow through placement, the
early sign-off, ``gatesim`` (it needs a final database), equivalence and the
rest of sign-off were not run on ``6a76f09``. Every layout figure in the
README still comes from the netlist of ``0827d99``. ``lock`` read N/A,
because the clone has no ``../shared/lock``.
