Trial synthesis and the hypothesis count
========================================

Run: ``make synth`` (Yosys, slow-corner Liberty, the delay-oriented ABC script
in ``flow/abc_delay.script``), first at ``N_HYP = 16`` on the RTL of commit
``a7697c9`` and again at ``N_HYP = 8`` on commit ``28dfe42``. Cells are counted
per unit before flattening, buffers included.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 16
     - Cells at 8
     - Area at 8 (um2)
   * - despreader_bank
     - 15,058
     - 9,083
     - 67,564
   * - estimator
     - 12,462
     - 12,417
     - 82,092
   * - redespreader
     - 16,286
     - 16,309
     - 95,828
   * - control
     - 3,510
     - 3,513
     - 27,643
   * - sample_buffer
     - 1,166
     - 1,174
     - 10,900
   * - top
     - 11
     - 11
     - 196
   * - total
     - 48,493
     - 42,507
     - 284,224

The bank costs about 750 cells per hypothesis and about 3,100 in its shared
part, so 12 hypotheses would give about 45,500 cells. The specification asks
for the count within 8 to 16 that comes nearest the planned 37,000, which is
8: a window of -2 to +1.5 chips. Even at 8 the block is 15% over the plan.

The difference lies in the re-despreader, which is 16,300 cells against the
plan's 6,000. Its rotator has four 8x16 products and its own sine table
(3,900 cells in an area-oriented mapping), the timing discriminator squares
four values through one shared squarer (2,000), and the second-order phase
accumulator carries 32-bit phase and frequency (1,300). The delay-oriented ABC
script adds about 60% to every unit against the area-oriented one (9,900 cells
for the re-despreader), and it is kept because the area-oriented mapping turns
the 32-bit phase loop into a ripple chain of about 13 ns at the slow corner.

The cell area at 8 hypotheses is 0.284 mm2, below the plan's estimate of 0.34
to 0.50 mm2. The plan's macro arrangement needs 2,169 um for a row of three
512x32 macros and two 60 um gaps, and the 40% outline at this area is 2,173 um
wide, so the arrangement still fits, with the rows flush against the core's
east and west edges (see the floorplan record).

Not done here: a synthesis with the planned size corrected in the plan. The
specification records ``N_HYP = 8`` and this count.
