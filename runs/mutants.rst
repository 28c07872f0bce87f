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

- ``control.sv``, the reset of the unit clock enables, and ``clock_gate.sv``,
  an inverted test enable at the re-despreader's gate, and the re-despreader's
  enable stuck at 1: each only keeps a unit's clock running. No port shows
  it, so no bench of this block can; the power run would.
- ``hypothesis_correlator.sv``, the register parity also checked in a clear
  cycle. The register holds a correct sum and parity then, so only a fault
  that appears exactly in that cycle would tell. A better test needs a way to
  disturb the stored parity at a chosen cycle, which the injection register
  does not give.
- ``despreader_bank.sv``, the pending flag of one hypothesis not cleared on
  its write. A stale flag would write an old dump a second time, and no run
  shows a difference in ``K``, the energies or the packet. Why it stays
  hidden has not been worked out, and no test reaches it yet.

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
