Bench, coverage and mutants
===========================

Runs: ``signoff run signoff/despreader.toml --only lock,design,bench,coverage,mutants``
on commits ``a7697c9`` to ``2ee7455``.

The first runs passed ``bench`` with four items, and every mutant that was
caught was caught by ``test=workload``. ``design.json`` had been rewritten
after the bench was written, and its plusargs held only the workload, so the
other eleven runs never ran in sign-off. With all twelve runs:

.. list-table::
   :header-rows: 1

   * - Change
     - All modules (26 of 30 needed)
     - Control (14 of 20 needed)
   * - workload run only
     - 24
     - 16
   * - all twelve runs
     - 25
     - 16
   * - re-read of the registers after read-only and unmapped writes, and a
       slow source (a gap after every beat, up to 12 cycles) that lets the
       re-despreader catch up with the writer
     - 26
     - 16

The slow source is the case the specification names for the buffer (the
re-despreader never reads a word before it is written). It caught a mutant
that let the reader issue a second request while the first was refused.
Coverage passes at 90% of lines and branches.

Survivors
---------

Sign-off's draw on commit ``421bcd7`` (the same command with ``-j 4``, 173 s
of wall time) left six survivors, one more than this record listed before:
the re-despreader's last-symbol bound, which is new in the control draw.
The tool's lines::

    PASS  mutants      2 of 2 items passed, 172 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: survivor 5 (all): rtl/control.sv:388: estimator.search.divider.rst_n inverted as the condition of 'if (!rst_n) begin', in the logic of control.bank_clock_ran
            note: survivor 20 (all): rtl/hypothesis_correlator.sv:27: despreader_bank.hypothesis[4].correlator.rail[0].accumulator.clear stuck at 0 in '~clear', in the logic of despreader_bank.hypothesis[4].correlator.rail[0].accumulator.check_register
            note: survivor 22 (all): rtl/clock_gate.sv:9: bank_clock_gate.test_enable inverted at pin SCE of redespreader_clock_gate.gate
            note: survivor 28 (all): rtl/despreader_bank.sv:256: despreader_bank.write_now inverted in 'write_now && write_hypothesis == HYPOTHESIS_BITS'(h)', in the logic of despreader_bank.pending
            note: survivor 91 (control): rtl/control.sv:396: 'estimator_finished || (redespreader_clock_enable && process_state == PROCESS_OUTPUT && !redespreader_finished)' stuck at 1, in the logic of control.redespreader_clock_enable
            note: survivor 100 (control): rtl/redespreader.sv:136: redespreader.arming_last stuck at 0 in 'arming && arming_last', in the logic of redespreader.issue_limit

Sign-off's bench may not reach inside the design: its ``design`` check
counts such places (``bench/inside``), and the mutants are simulated on a
flat netlist that Yosys writes, where no RTL hierarchy is left. So each
survivor got one of two answers. Where the specification allows a case at
the ports, it went into ``tb/despreader_tb.sv`` and counts in sign-off.
Where nothing at the ports can differ, an assertion on the RTL's own state
went into ``tb/despreader_probe_tb.sv``, a wrapper that instantiates the
unchanged bench and names registers inside its ``dut``. Only
``tb/rtl_probes.py`` compiles that wrapper, on the RTL, with the kit's SRAM
models and functional models of the four kit cells in ``tb/kit_cells.sv``,
and runs every bench run of ``design.json`` through it. Sign-off never
compiles it, and no netlist run (``gatesim``, the mutants) sees it, so the
probes do not count in the score below. They run on request only
(``python3 tb/rtl_probes.py``), since the Makefile's ``ci`` target does not
call them yet.

Parity check in a clear cycle (mutant 20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a cycle that clears an accumulator the register is not read, and the
clear writes a fresh sum and parity at the next edge. In a burst with
contiguous beats every clear after the first also loads the dump register,
which checks the register anyway. After an input gap a clear can come
without a dump, but the register has held still since its dump, which
checked it. Only the first clear of a burst follows no check, and the
register then holds the end of the previous burst. Its parity is right
unless that burst had a check carry injected (which changes the predicted
parity in a way that depends on the data) or was cut short inside a
sub-block.

The ``inject`` run now builds that case at the ports, for each of the 16
accumulators in turn. A filler burst is started with ``INJECT`` on the
predicted parity of one accumulator and given 21 adds in its first
sub-block (one beat more for a hypothesis of positive chip offset, which
starts adding a beat later). Each add inverts the predicted parity once, so
after an odd count it is wrong. ``rst_n`` then abandons the burst before any
later cycle reads the register, ``ERROR`` must read 1, and ``INJECT``,
``ERROR`` and ``IRQ_STATUS`` are cleared. A second filler burst starts with
``INJECT`` clear, and ``ERROR``, ``IRQ_STATUS.PARITY`` and ``parity_err``
must stay 0. This is the bench's reading of the specification, which
confines an injection to the bursts that start while it is enabled
(Despreader bank section): the second burst has no injection and no fault
of its own, and the register left by the first is cleared at its first
chip, not read. The run grew from 31,029 to 33,247 cycles. On mutant 20 it
fails in sign-off::

    20,all,caught,"test=inject,seed=1","rtl/hypothesis_correlator.sv:27: ..."
    BENCH FAIL burst after one with predicted parity injected into hypothesis 4 rail 0: register 0x028 reads 0x00000001, expected 0x00000000 (mask 0xffffffff)

The probes add the disturbance that the plain description asks for: in
every cycle that clears an accumulator without loading its dump, the stored
parity (``operand_parities``) of every accumulator is inverted by a force
that is released at once, so the value stands until the edge writes the
register. The bench's own checks must then see no error. On the RTL the
runs pass with 16 inversions per burst (780 in ``stress``, whose input gaps
separate clears from dumps). With the same fault made by hand (the
register check of hypothesis 4, rail 0, taken as ``add | load_dump``)
11 of 12 runs fail, ``registers`` having no burst::

    FAIL test=workload (0.0 s) BENCH FAIL fabric edge 50: parity_err high with no error injected

Unit clock enables (mutants 5, 22 and 91)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 5 inverts the reset of the enable registers, so every unit clock runs
outside reset, and in reset the enables follow the sequencer, which stops
the clocks after the first reset edges. Mutants 22 (the re-despreader gate's
test enable inverted) and 91 (its enable stuck at 1) keep the
re-despreader's clock running. A unit whose clock runs while it is idle
holds its outputs, and a unit clocked for the first edges of a reset has
taken it, so no run of the bench showed any of them.

The probes judge each unit clock at every ``clk`` edge, on the values that
the edge samples. The busy times come from the starts and dones between the
units, not from the enables: the bank from the edge that takes
``burst_start`` to the edge at which the estimator's done is seen (the bank
holds ``K``, which the estimator reads), the estimator from its start to its
done, and the re-despreader from its start to its done. A done counts from
the second edge after the start, since a done left high by the previous run
falls only when the unit takes the start. The clock must run at every busy
edge and at every edge of the internal ``rst_n`` after the first, so that
each unit takes the reset, and must stop at every other edge. The first
edge of a reset and the first after it are not judged, because the enables
are registered. The faults below were made by hand in a copy of ``rtl/``
and run with ``tb/rtl_probes.py --rtl COPY``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failed
     - First failing line
   * - enable reset inverted (mutant 5)
     - 12 of 12
     - ``probe: cycle 3: bank clock stopped while the bank is busy or in reset``
   * - re-despreader test enable inverted (mutant 22)
     - 12 of 12
     - ``probe: cycle 20: re-despreader clock ran while the re-despreader is idle``
   * - re-despreader enable stuck at 1 (mutant 91)
     - 12 of 12
     - ``probe: cycle 20: re-despreader clock ran while the re-despreader is idle``
   * - estimator enable stuck at 1
     - 2 of 2 tried
     - ``probe: cycle 20: estimator clock ran while the estimator is idle``
   * - bank enable stuck at 1
     - 1 of 1 tried
     - ``probe: cycle 20: bank clock ran while the bank is idle``
   * - bank enable dropped in the estimator's run
     - 1 of 2 tried
     - ``probe: cycle 1135: bank clock stopped while the bank is busy or in reset``

Pending flag of the bank (mutant 28)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant is on hypothesis 1: its pending flag is no longer cleared when
its dump is written, and is cleared instead while the writer waits at
hypothesis 1 with nothing to write. Hypotheses 0 and 1 form one group, whose
dump loads both dump registers and sets both flags in the same cycle. The
writer takes the hypotheses in order, so it reaches 1 only after writing 0,
which needs a fresh flag of 0, and in that cycle the flag of 1 has been set
again by the same dump. A stale flag of 1 is therefore never read where the
correct one would be 0, and the writes are the same in every cycle, with
any input gaps. The same holds for every odd hypothesis, whose group
partner is written just before it.

A trace of the workload run with the fault made by hand shows the flag of
hypothesis 1 staying high after its write, while the writer waits for
hypothesis 0 of the next sub-block, and the next writes falling on the same
cycles (bit 1 of ``pending``)::

    rtl:    cycle 128 group_dumped 0100 pending 00001110 write_now 1 write_hypothesis 1 write_block 0
    rtl:    cycle 129 group_dumped 1000 pending 00111100 write_now 1 write_hypothesis 2 write_block 0
    mutant: cycle 129 group_dumped 1000 pending 00111110 write_now 1 write_hypothesis 2 write_block 0
    mutant: cycle 158 group_dumped 0001 pending 00000010 write_now 0 write_hypothesis 0 write_block 1
    mutant: cycle 160 group_dumped 0100 pending 00001110 write_now 1 write_hypothesis 1 write_block 1

Every write into ``K`` (cycle, address and data) of the ``workload``,
``stress``, ``resets`` and ``gap`` runs was listed for both and the lists
are identical (1,024, 768, 2,304 and 256 writes). ``K``, the energies and
the packet therefore cannot differ, and no case at the ports can show the
fault. The probes count, for each hypothesis, the dumps loaded into its
dump register and the dumps that the writer takes, and require the pending
flag to be set exactly while one is waiting, and no dump to be taken twice.
With the fault, 11 of 12 runs fail (``registers`` has no burst)::

    FAIL test=workload (0.0 s) BENCH FAIL probe: cycle 129: pending flag of hypothesis 1 is 1 after 1 dumps and 1 writes

Re-despreader's last sample (mutant 100)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``arming_last`` stuck at 0 the issue bound is never narrowed to the
last window of symbol 127, so the unit issues samples up to the widest
bound, ``6143 + d* + PROMPT_LIMIT``, which is up to ``2 PROMPT_LIMIT``
samples past the last one that a symbol uses (three in the workload's
first burst). The extra samples reach no correlator set and the extra
buffer reads feed nothing, so no port changes. The probes record the end of every correlator window
that the unit arms and the index of every sample that it issues, and
require at its done that the last sample issued is the end of the last
window. With the fault, 11 of 12 runs fail::

    FAIL test=workload (0.1 s) BENCH FAIL probe: cycle 10286: the re-despreader's last sample is 6142, its last window ends at sample 6139

AXI4-Lite outputs on the fabric clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's assertion that AXI4-Lite outputs change only at the modelled
fabric clock's rising edges (design review R7) had no failing run on
record. In a copy of the RTL with ``clk_lite_en`` taken through a
flip-flop of ``clk`` before the lite clock gate, it fails at once in the
``workload`` and ``registers`` runs::

    FAIL test=workload (0.0 s) BENCH FAIL AXI4-Lite output changed at 286.659 ns, off the fabric clock's rising edge at 273.326 ns

Result
------

``signoff run signoff/despreader.toml -j 4 --only lock,design,bench,coverage,mutants``
on the bench of this change, 176 s of wall time::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 26 s
            pass lines: 99.599 % (at least 90), 1740 of 1747 covered
            pass branches: 99.523 % (at least 90), 1044 of 1049 covered
    PASS  mutants      2 of 2 items passed, 175 s
            pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (26 of 30 needed)
     - Control (14 of 20 needed)
     - Survivors
   * - commit ``421bcd7``
     - 26 (86.7%)
     - 18 (90%)
     - 5, 20, 22, 28, 91, 100
   * - stale parity sequence in ``inject``
     - 27 (90%)
     - 18 (90%)
     - 5, 22, 28, 91, 100

The same command on the final bench, which differs only by one redundant
assignment removed, gave the same verdicts and figures (27 of 30, 18 of
20, the same five survivors, 99.599% of lines and 99.523% of branches) in
195 s of wall time. Other jobs were loading the machine then, and
``bench`` took 46 s against 25 s before, with ``rtl_simulation_s`` 2.971
against 1.859.

The five that remain are survivors of sign-off's draw, each with its
reason, and each fails the probes on the RTL:

- 5, 22 and 91 only keep a unit's clock running, which changes no port.
  A power run would see them.
- 28 leaves a pending flag set that is never read while it differs, so
  nothing at the ports or in ``K`` changes.
- 100 issues samples, and reads buffer words, that no symbol uses, so
  nothing at the ports changes.

The changed bench also passed ``gatesim`` (``--only gatesim``, 193 s of
wall time), on a synthesized netlist and final database of revision A from
an earlier build of the same RTL, copied into this run's build folder::

    PASS  gatesim      24 of 24 items passed, 191 s
            pass synth/test=inject,seed=1: passes from seed1, seed2, seed3, ones
            pass final/test=inject,seed=1: passes from seed1, seed2, seed3, ones

Not covered: the probes run on the RTL only and from zeroed registers
(Verilator's default), never on a netlist or from a random start, and no
target of the Makefile runs them yet. The fault copies of ``rtl/`` used
above were made by hand for these runs and are not kept in the repository;
each is the one-line change that its row or paragraph names.

Half-bin case
-------------

Run: ``signoff run signoff/despreader.toml --only lock,design,bench,coverage``
on commit ``512c51d``, and ``+test=half_bin`` of the same bench and cases
built on the RTL of commit ``421bcd7``.

The case ``half_bin`` holds eight noise-free bursts (amplitude 20 per
component) at the exact half-bin rates ``+-1784 x 2^-16``. A bin of the rate
transform is 16 units, so 1784 = 16 x 111 + 8 is the largest half-bin rate
inside the specification's range of 1792. Each rate runs at both edges of
the Doppler interval that the specification allows with it. One edge puts
the last preamble sub-block at exactly half a cycle (``f = -+0.3439``), the
other is the range's ``f = -+0.4``, and each runs at ``d = -4`` and
``d = +3``. The case is written by the generator::

    python3 model/generate_cases.py --case half_bin \
        --burst 3 -0.3438720703125 1784 --burst -4 0.3438720703125 -1784 \
        --burst -4 -0.4 1784 --burst 3 0.4 -1784 \
        --burst -4 -0.3438720703125 1784 --burst 3 0.3438720703125 -1784 \
        --burst 3 -0.4 1784 --burst -4 0.4 -1784

The bench takes at most twelve runs and already had twelve, so
``test=edges`` runs this case after ``range_edges``, and ``+test=half_bin``
runs it alone. Besides the word comparison, the bench reads each burst's
true rate from the case and fails a record rate that is a whole unit or more
off. One unit already uses the 20 degrees of the Accuracy limit. It also
fails a true rate that does not lie on a half bin, which we saw on a case
written to a scratch folder at -1792 and +1776.

.. list-table::
   :header-rows: 1

   * - Burst
     - ``d``
     - ``f``
     - ``r`` (2^-16)
     - Record rate, 32nds of a bin
     - Record rate, ``421bcd7``
   * - 0
     - +3
     - -0.3439
     - +1784
     - +1783.5
     - +1783
   * - 1
     - -4
     - +0.3439
     - -1784
     - -1783.5
     - -1783
   * - 2
     - -4
     - -0.4
     - +1784
     - +1783.5
     - +1784
   * - 3
     - +3
     - +0.4
     - -1784
     - -1783.5
     - -1783
   * - 4
     - -4
     - -0.3439
     - +1784
     - +1783.5
     - +1783
   * - 5
     - +3
     - +0.3439
     - -1784
     - -1783.5
     - -1783
   * - 6
     - +3
     - -0.4
     - +1784
     - +1783.5
     - +1784
   * - 7
     - -4
     - +0.4
     - -1784
     - -1783.5
     - -1783

On the RTL of ``421bcd7`` the run stops at the first burst::

    mismatch: case half_bin burst 0 word 1: expected 0xfe928078 tlast 0, got 0xfe928170 tlast 0
    BENCH FAIL case half_bin burst 0: record rate 28528 = 1783.00 x 2^-16 for a true 1784.00 x 2^-16, -1.00 units off

Run on with ``+verilator+error+limit+1000``, six of the eight bursts read
a whole unit off, and the words of all eight differ. The Doppler word
differs in every burst, bursts 2 and 6 included, because the same fix
halved the unit of the Doppler estimate (now 2^-13 cycle per sub-block).
For that reason every other run fails on that RTL too, and only the rate
check points at the half-bin miss. On
the current RTL ``test=edges`` passes in 102,873 cycles, and the sign-off
reads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 32 s
    SIGNOFF PARTIAL despreader-a (not signed off): 4 passed; not run: mutants, ...

Coverage is 99.60% of lines and 99.52% of branches. Mutants were not run
again. The case is not yet listed with the generator's own cases in the
model's notes.

Slow end of a burst
-------------------

Runs: ``signoff run signoff/despreader.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/tests``
on commit ``491e848`` for the score, and with ``--out build/signoff/tests_fail`` on
``06a5167``, which adds the run ``slow_tail``. The bench and ``tb/rtl_probes.py``
were also run by hand on copies of ``rtl/`` with one fault each.

We went over the five survivors of the last whole run (5, 22, 28, 91 and 100)
again, looking for a case at the ports. The sign-off bench may not reach
inside ``dut``, and sign-off runs the same bench on netlists, so the checks
on the unit clocks and the forced stored parity stay in the RTL probes
(sections above), which already hold them. The new finding is at the ports.
The earlier reasoning on mutant 100 looked at one burst only and missed the
burst that follows a slow end.

Bench changes
~~~~~~~~~~~~~

The source can now hold one beat until a chosen word of the packet has left,
and put idle cycles before each later beat.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - On the RTL
   * - ``gap``
     - after the preamble-gap burst, workload burst 0 with beats 3,060 to
       3,071 held until symbol 126 (word 130) has left, then 7 idle cycles
       before each, then burst 1
     - passes
   * - ``slow_tail`` (new)
     - workload burst 0 with beats 3,070 and 3,071 held until the packet's
       last word has been accepted, then burst 1
     - fails
   * - ``offsets``
     - ``offset_min``, then ``offset_max``, which had a run each before
     - passes

The Interface document lets a packet leave before beat 3,071 arrives
(Bursts and packets), so the check that ``s_axis_tready`` stays low after beat
3,071 now applies only while the packet is still open. With ``s_axis_tready``
let high in ``RECEIVE_WAIT`` in a copy of ``control.sv``, it still fails::

    workload: BENCH FAIL cycle 3165: s_axis_tready high after beat 3071 before the packet's last word
    gap:      BENCH FAIL cycle 3365: s_axis_tready high after beat 3071 before the packet's last word

Re-despreader clock stopped before its end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last window of workload burst 0 ends at sample 6139 (word 3069), but the
re-despreader's reader fetches ahead and has already asked for word 3070.
When that beat is late, the packet leaves first. The sequencer returns to
``PROCESS_IDLE`` at the packet's end, and ``redespreader_clock_enable``
falls with it, although the re-despreader has not reported done. Its clock
stops with ``read_valid`` high. The buffer then takes that request in every
cycle once word 3070 is written, and again in the next burst, and at the next
start the stale words land in the reader's queue after ``launch`` has
cleared it. Every symbol of the next burst is wrong. A trace of
``slow_tail`` on the RTL::

    cycle 10291 process_state 3 redespreader_clock_enable 1 done 0 read_valid 1 read_address 3070 read_accept 0 written_count 3070 m_axis_tlast 1
    cycle 10293 process_state 0 redespreader_clock_enable 1 done 0 read_valid 1 read_address 3070 read_accept 0 written_count 3070
    cycle 10294 process_state 0 redespreader_clock_enable 0 done 0 read_valid 1 read_address 3070 read_accept 0 written_count 3070
    cycle 10297 process_state 0 redespreader_clock_enable 0 done 0 read_valid 1 read_address 3070 read_accept 1 written_count 3072
    cycle 16454 process_state 3 redespreader_clock_enable 1 done 0 read_valid 1 read_address 3070 read_accept 1 written_count 3072

The specification allows this input. Beats 1 to 3,071 are taken with any
gaps, and gaps change no value in a packet (Interface, Bursts and packets).
So this is a miss of the RTL, not of the bench. The RTL is frozen, and
sign-off takes one list of open items, ``signoff/pending``, which this change
does not touch. So ``slow_tail`` stays in ``design.json`` as a miss listed
here. On ``06a5167`` sign-off reads::

    FAIL  bench        14 of 15 items passed, 36 s
            fail run/test=slow_tail: BENCH FAIL case workload burst 1: 128 of 132 packet words differ, after: mismatch: case workload burst 1 word 4: expected 0x0f44f543 tlast 0, got 0xff13f935 tlast 0
    ERROR coverage     1 of 2 items passed, 36 s
    ERROR mutants      0 of 1 items passed, 53 s
            error run: with no mutant on, run test=slow_tail of despreader_tb does not pass on the RTL as Yosys reads it
    SIGNOFF FAIL despreader-a (not signed off): 1 passed; failed: bench, coverage, mutants

Coverage and mutants cannot run while it fails, so the score below comes from
``491e848``, the same bench without that run. The probes name the cause in
the same run (11 runs pass)::

    FAIL test=slow_tail (0.1 s) BENCH FAIL probe: cycle 10295: re-despreader clock stopped while the re-despreader is busy or in reset

Mutant 100
~~~~~~~~~~

With ``arming_last`` stuck at 0 the unit issues samples up to 6142, so its
reader also asks for word 3071. In the ``gap`` run's slow end that read
still waits for the last beat when the packet leaves, and the next burst
fails as above. The RTL's own last read (word 3070) returns just in time at
7 idle cycles, and nowhere else in the range does the RTL stay clean while
the mutant fails:

.. list-table::
   :header-rows: 1

   * - Idle cycles before each of beats 3,061 to 3,071
     - RTL, bench
     - RTL, probes
     - mutant 100, bench
   * - 0 to 3
     - pass
     - pass
     - pass
   * - 4
     - pass
     - fail
     - fail
   * - 5
     - pass
     - fail
     - pass
   * - 6
     - pass
     - pass
     - pass
   * - 7
     - pass
     - pass
     - fail
   * - 8 to 13
     - pass
     - fail
     - fail
   * - 14, 15, 16, 20, 30
     - fail
     - fail
     - fail

So the ``gap`` run catches mutant 100 only through the early clock stop. Once
the re-despreader is clocked until it reports done, the extra read ends
before the next burst and mutant 100 changes no port again. Sign-off's draw
on ``491e848`` confirms the catch::

    100,control,caught,test=gap,"rtl/redespreader.sv:136: redespreader.arming_last stuck at 0 in 'arming && arming_last', ..."
    BENCH FAIL case workload burst 1: 128 of 132 packet words differ

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

- 5 keeps every unit clock running outside reset, and 91 and 22 keep the
  re-despreader's clock running (22 whenever ``scan_en`` is low). Run by
  hand, all three pass
  ``slow_tail``, where the RTL fails, and pass every other run. No case
  within the specification can catch them while the RTL passes. The probes
  catch each of them (first section on the unit clock enables).
- 22 in shift mode would gate the re-despreader's clock by its enable. The
  RTL has no scan chains and ``scan_out`` is 0, while on a netlist
  ``scan_en`` shifts every flip-flop, so no expectation at the ports holds
  for both. Sign-off also sets aside a mutant that shows only with a test pin
  high. We added no shift-mode case.
- 28 leaves the pending flag of hypothesis 1 set after its write. Hypotheses
  0 and 1 are set by the same group dump, and the writer reaches 1 only
  right after writing 0, so the stale flag is never read while it differs
  from the true one, with any input gaps. A restart clears both. It passes
  ``gap`` and fails ``slow_tail`` only as the RTL does. The probes catch it.

The clear-cycle check (the earlier survivor 20, caught since the stale-parity
sequence of ``7ffe951``) is still caught on this bench. With the register check taken as
``add | load_dump`` in every hypothesis, ``inject`` fails ("burst after one
with predicted parity injected into hypothesis 0 rail 0: register 0x028 reads
0x00000001"), and the probes' forced parity fails ``workload`` and ``gap``
("fabric edge 50: parity_err high with no error injected").

Faults run by hand
~~~~~~~~~~~~~~~~~~

Each copy of ``rtl/`` carries one change, built with the kit's SRAM models and
``tb/despreader_tb.sv`` as in ``tb/rtl_probes.py``.

.. list-table::
   :header-rows: 1

   * - Fault
     - ``gap``
     - ``slow_tail``
   * - none (RTL)
     - pass
     - fail, 128 of 132 words of burst 1
   * - ``arming_last`` stuck at 0 (100)
     - fail, 128 of 132 words of burst 1
     - fail, 1 of 132 words
   * - enable reset inverted (5)
     - pass
     - pass
   * - re-despreader test enable inverted (22)
     - pass
     - pass
   * - re-despreader enable stuck at 1 (91)
     - pass
     - pass
   * - pending flag of hypothesis 1 cleared on ``!write_now`` (28)
     - pass
     - fail, 128 of 132 words

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (26 of 30 needed)
     - Control (14 of 20 needed)
     - Survivors
   * - commit ``9c2a1dc``
     - 27 (90%)
     - 18 (90%)
     - 5, 22, 28, 91, 100
   * - ``491e848``, slow end in ``gap``
     - 27 (90%)
     - 19 (95%)
     - 5, 22, 28, 91
   * - ``06a5167``, with ``slow_tail``
     - not run (error)
     - not run (error)
     - not known

Both draws were the same command with ``-j 4``. On ``491e848``::

    PASS  bench        14 of 14 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 189 s
            pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Coverage stays at 99.60% of lines and 99.52% of branches. The eleven passing
runs simulate 438,017 cycles against 417,378 before (5% more), and
``slow_tail`` adds 20,560 cycles before it stops at its mismatch.
``rtl_simulation_s`` read 3.99 s against 3.22 s, on a machine whose load
average was near 11 against 6, so the wall times compare poorly.

Not run: ``gatesim`` (no synthesized netlist or final database in this
build), so the new cases have not run on a netlist. ``lock`` read N/A in
these runs, because the clone has no ``../shared/lock``.

The RTL change of ``6a76f09`` ends the ``slow_tail`` miss, and its runs are
in :doc:`late_tail`.
