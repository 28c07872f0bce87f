Scan chains on revision A
=========================

Runs: ``make build/a/reports/scan_shift.txt`` on revision A's placement
(``build/a/5_place.odb`` from the flow of commit ``7fbdb7c``, unchanged at
``50c4118``), four threads. Timing at ss_100C_1v60 with ideal clocks and
placement parasitics, as in :doc:`placement_a`.

Chains
------

Every one of the 4,975 flip-flops is a rising-edge ``sdfxtp`` on one of five
clock trees: the free ``clk`` and the four clock gates (bank, estimator,
re-despreader, lite). The stitching stage (``flow/scripts/scan_stitch.tcl``)
sorts the trees from west to east by their centroid, since all scan pins are
on the west edge, and puts each tree's flip-flops in Hilbert-curve order. Cut
into eight equal pieces, that list gives each chain a compact region, mostly
inside one tree. Within a chain each tree's run is ordered by nearest
neighbour from the scan input, then improved by 2-opt, with the last run held
to end near its scan output. A lockup latch (``sky130_fd_sc_hd__dlxtn_1``)
is placed wherever a chain changes tree. Its gate is the launching
flip-flop's clock, so it holds the bit through that clock's high phase and the
next tree may arrive up to half a period late.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Lockups
     - Links (um)
     - Head
     - Tail
   * - 0
     - 622
     - 0
     - 8,240
     - ``despreader_bank.energy.ring[1][60]_reg``
     - ``despreader_bank.energy.ring[0][120]_reg``
   * - 1
     - 622
     - 0
     - 7,631
     - ``despreader_bank.energy.sum_adder.b[21]_reg``
     - ``despreader_bank.energy.sum_adder.b[2]_reg``
   * - 2
     - 622
     - 1
     - 9,000
     - ``despreader_bank.hypothesis[0].correlator.rail[0].accumulator.sum[0]_reg``
     - ``estimator.phase_index[1]_reg``
   * - 3
     - 622
     - 0
     - 7,558
     - ``estimator.rotation_table.falling[9]_reg``
     - ``estimator.rotation_table.falling[8]_reg``
   * - 4
     - 622
     - 2
     - 15,062
     - ``estimator.multiplier.high_high_1[10]_reg``
     - ``sample_buffer.buffer_0.write_reg``
   * - 5
     - 622
     - 0
     - 10,974
     - ``control.threshold[22]_reg``
     - ``control.record_doppler[11]_reg``
   * - 6
     - 622
     - 1
     - 10,764
     - ``control.record_rate[3]_reg``
     - ``redespreader.accumulator.rate_held[5]_reg``
   * - 7
     - 621
     - 0
     - 10,032
     - ``redespreader.accumulator.theta[17]_reg``
     - ``redespreader.accumulator.rate_held[16]_reg``

Links are the Manhattan distances from pin to pin through the chain. The
four lockups are:

.. list-table::
   :header-rows: 1

   * - Latch
     - From tree
     - To tree
     - After
   * - ``scan_lockup_2_0``
     - bank gate
     - estimator gate
     - ``despreader_bank.data_input[23]_reg``
   * - ``scan_lockup_4_0``
     - estimator gate
     - lite gate
     - ``estimator.f1_address[7]_reg``
   * - ``scan_lockup_4_1``
     - lite gate
     - ``clk``
     - ``lite_reset_sync.stage_2_reg``
   * - ``scan_lockup_6_0``
     - ``clk``
     - re-despreader gate
     - ``control.skid_data[12]_reg``

A synchronizer's first stage must feed only its second stage, so the stage
keeps both ``reset_sync`` first stages away from the end of a run, where a
scan output or a lockup latch would be a second load. In the first attempt
nearest neighbour ended chain 4's lite run on ``lite_reset_sync.stage_1_reg``,
which then drove ``scan_lockup_4_1``. It is now followed by its second stage.

Each tail drives its ``scan_out`` pin through a buffer of its own
(``scan_out_buffer_N``), and the RTL's tie cell on that pin is removed.
Without the buffer, repair put a ``clkbuf_16`` and a ``clkbuf_1`` in front
of the tail's functional loads to reach the west edge, and the worst setup
slack fell by 130 ps. Repair then buffered ``scan_en`` (4,979 loads) and the
long links: 255 buffers in 11 nets.

Timing and area
---------------

.. list-table::
   :header-rows: 1

   * - ``func``, ss_100C_1v60
     - Placement
     - Stitched
   * - Worst setup slack
     - +1.311 ns
     - +1.276 ns
   * - Worst hold slack
     - +0.138 ns
     - +0.138 ns
   * - Cell area (um2)
     - 340,980
     - 345,645
   * - Instances
     - 51,534
     - 51,793

With ``shift.sdc`` and ideal clocks, setup slack is +17.80 ns at the slow
corner. The worst hold slack on a scan input is +0.21 ns there and +0.02 ns
at ff_n40C_1v95, both at chain heads fed by ``scan_in``. The fast corner's
worst hold slack overall (-0.005 ns, ``control.registers.write_data[14]_reg/D``)
is the same before stitching and lies on a functional path.

Shift simulation
----------------

``scripts/scan_shift_sim.py`` runs the stitched netlist in Icarus with the
kit's functional cell models (unit delay) and run-time copies of the SRAM
models, with ``scan_en`` and ``test_mode`` high. A random stream of 1,308
bits per chain (twice the longest chain plus 64) enters every ``scan_in``,
and each ``scan_out`` must repeat it exactly one chain length later, known
and equal, for the rest of the run. It also checks that the chain lengths
add up to the netlist's scan flip-flops. Compile and run take about 30 s.

::

    scan flip-flops in the netlist: 4975, on the chains: 4975
    chain  length  checked  mismatches  seen after
        0     622      686           0         622
        1     622      686           0         622
        2     622      686           0         622
        3     622      686           0         622
        4     622      686           0         622
        5     622      686           0         622
        6     622      686           0         622
        7     621      687           0         621
    SCAN SHIFT PASS: 8 chains, 4975 flip-flops

Every chain passes, and the chains with lockups show no extra cycle. With
``--cut 4`` the script ties the scan input of chain 4's middle flip-flop low
in a copy of the netlist, and the run fails as it should (exit code 1)::

    cut: chain 4, scan input of control.registers.write_strobe[3]_reg (position 311) tied low
        4     622      686         344       never
    SCAN SHIFT FAIL: 1 of 8 chains broken

Not checked
-----------

The simulation runs on the placed netlist with ideal clocks. It must be run
again on the routed netlist, and shift timing and hold with the real clock
tree, including the half-period margin of each lockup, are judged by
sign-off. Capture mode and fault coverage were not checked, and revision B,
which reuses ``build/a/5_1_scan.v``, was not built. In ``func.sdc`` the
``scan_in`` and ``scan_out`` ports have no delays, so the eight chain heads
and the eight ``scan_out`` pins are unconstrained endpoints in that mode.
Given the shift mode's 10 ns budgets against ``clk`` in a trial session, they
had +1.56 ns (``scan_out[7]``) and +2.08 ns (chain heads) of setup slack.
