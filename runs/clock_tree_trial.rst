Trial clock tree at placement
=============================

Run: ``make tree_trial`` on ``build/a/5_place.odb`` (flow of commit
``7fbdb7c``), the stock ``clock_tree_synthesis`` with no latency balancing,
measured by ``scripts/clock_tree_report.tcl`` at each corner with estimated
wire parasitics.

::

    corner ss_100C_1v60: 4984 sinks, insertion 4.167 ns at estimator.multiplier.result[25]_reg/CLK,
        earliest 2.066 ns at control.m_axis_tdata[2]_reg/CLK, skew 2.101 ns
    corner tt_025C_1v80: 4984 sinks, insertion 2.383 ns ..., skew 1.206 ns
    corner ff_n40C_1v95: 4984 sinks, insertion 1.645 ns ..., skew 0.835 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (limit 3.5 ns)
     - Skew (limit 0.7 ns)
   * - ss_100C_1v60
     - 4.167 ns
     - 2.101 ns
   * - tt_025C_1v80
     - 2.383 ns
     - 1.206 ns
   * - ff_n40C_1v95
     - 1.645 ns
     - 0.835 ns

The script exits with an error at every corner, as it should. The latest
sinks are the estimator's registers in the west part of the middle band,
behind their unit clock gate. The earliest are the output registers near the
clock pin's end of the south strip, which hang on the ungated root. With the
tree builder's own balancing the slow-corner insertion rose to 7.6 ns,
because it put 17 delay buffers ahead of the lite clock gate.

This is the case of design review R4. The designed trunk, with a tap buffer
for each macro clock pin and taps balanced by script, is the next stage of
the flow; until it is in, both figures stay on the pending list.
