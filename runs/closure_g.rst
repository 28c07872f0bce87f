Both revisions at the 26% outline
=================================

This record follows ``make signoff`` for both revisions at the outline of
:doc:`outline_b` (26% starting utilization, aspect 1.43, the present
arrangement), on the RTL of the half-bin fix. It runs in a clone of the
repository with its own build folder, and was restarted four times on flow
faults that the first attempts showed.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - What stopped it
     - Fix
   * - ``9e7a5e9``
     - Revision B's sub-make took revision A's build folder and tree input
       from the environment, which the parent make had exported, and stopped
       for want of ``build/b/5_1_scan.odb``.
     - ``BUILD_DIR``, ``CTS_INPUT`` and ``GROUTE_INPUT`` are assigned, not
       defaulted (``329cccd``).
   * - ``329cccd``
     - The row gaps had been given new names for the macro places, and the
       placement's match on the old names made no soft blockage. Found on a
       trial at 30% (:doc:`third_arrangement`), whose global route
       overflowed by 1,812 with cells in the gaps at 23 to 36% density.
     - The match follows the names, and the placement stops unless it makes
       all four blockages (``59fb844``).
   * - ``59fb844``
     - Revision B's tree stage stopped in legalization on six wire buffers
       of the repair (DPL-0036). Revision A went on, and its global route
       read -9.2 ns of setup before its repair and -14.8 ns after it: the
       repair's legalization had been given a reach of 1.6 mm (``2ee8326``),
       and its buffers were moved that far.
     - Repair buffers move to the nearest row before legalization, with the
       default reach (``086f72c``, ``330d78c``).
   * - ``330d78c``
     - Revision A's global route still read -10.95 ns before its repair
       (overflow 118, wire 3.47 m): a placement repair buffer above ``B5``
       in the north strip drove 11 loads of the re-despreader below ``B5``
       in the south strip through 0.996 pF. At 26% revision A's strips
       were a third taller than revision B's, and the re-despreader spread
       into both. Revision B's global route overflowed by 493 with 4.02 m
       of wire, against 152 and 3.38 m in :doc:`outline_b` on the stitched
       netlist of the 30% build.
     - Revision A is revision B plus the north strip: the north row stands
       under revision B's north edge in both, and revision A's strip above
       it keeps no rows (``7bb7787``).

The whole run
-------------

Run: ``make signoff`` at commit ``7bb7787``.
