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
