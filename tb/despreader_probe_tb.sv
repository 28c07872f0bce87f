// RTL-only checks on the state inside the despreader, around the sign-off bench
//
// Every check here names registers and nets of the RTL hierarchy, which a
// netlist does not have, and the sign-off bench may not reach inside the
// design. So this wrapper is compiled only by tb/rtl_probes.py, on the
// RTL, and never by sign-off or on a netlist. It runs the bench unchanged as
// "bench", so every run of design.json is also a run here.
module despreader_probe_tb;

    localparam int N_HYP = 8;

    despreader_tb bench ();

    function automatic void fail(input string reason);
        $display("BENCH FAIL probe: %s", reason);
        $error("%s", reason);
    endfunction

    initial
        if ($bits(bench.dut.despreader_bank.pending) != N_HYP)
            fail($sformatf("the bank has %0d hypotheses, the probes expect %0d", $bits(bench.dut.despreader_bank.pending),
                           N_HYP));

    // Edges of the unit clocks
    int bank_ticks = 0;
    int estimator_ticks = 0;
    int redespreader_ticks = 0;

    always @(posedge bench.dut.bank_clock)
        bank_ticks++;

    always @(posedge bench.dut.estimator_clock)
        estimator_ticks++;

    always @(posedge bench.dut.redespreader_clock)
        redespreader_ticks++;

    // Unit clocks follow the units' own starts and dones
    //
    // Each clk edge is judged on the values that it samples, which are the
    // values at the falling edge before it. A unit is busy from the edge at
    // which it takes its start to the edge at which its done is seen, at least
    // two edges after the start, since a done still high from the previous run
    // falls only when the unit has taken the start. The bank keeps K, which
    // the estimator reads, so it is busy from the burst start to the end of the
    // estimator's run. In reset every unit must be clocked so that it takes the
    // reset, and the first edge of a reset and the first edge after it are not
    // judged, because the enables are registered.
    bit bank_busy = 1'b0;
    bit estimator_busy = 1'b0;
    bit redespreader_busy = 1'b0;
    int estimator_age = 0;
    int redespreader_age = 0;
    bit reset_before = 1'b0;
    bit judged = 1'b0;
    bit bank_due = 1'b0;
    bit estimator_due = 1'b0;
    bit redespreader_due = 1'b0;
    int bank_seen = 0;
    int estimator_seen = 0;
    int redespreader_seen = 0;
    longint clock_checks = 0;

    function automatic void judge_clock(input string unit, input bit ticked, input bit due);
        if (ticked && !due)
            fail($sformatf("cycle %0d: %s clock ran while the %s is idle", bench.cycle, unit, unit));
        if (!ticked && due)
            fail($sformatf("cycle %0d: %s clock stopped while the %s is busy or in reset", bench.cycle, unit, unit));
    endfunction

    always @(negedge bench.clk) begin
        bit in_reset;
        bit bank_ticked;
        bit estimator_ticked;
        bit redespreader_ticked;

        // The edge just passed
        bank_ticked = bank_ticks != bank_seen;
        estimator_ticked = estimator_ticks != estimator_seen;
        redespreader_ticked = redespreader_ticks != redespreader_seen;
        bank_seen = bank_ticks;
        estimator_seen = estimator_ticks;
        redespreader_seen = redespreader_ticks;
        if (judged) begin
            judge_clock("bank", bank_ticked, bank_due);
            judge_clock("estimator", estimator_ticked, estimator_due);
            judge_clock("re-despreader", redespreader_ticked, redespreader_due);
            clock_checks++;
        end

        // The next edge
        in_reset = !bench.dut.main_reset_n;
        if (in_reset) begin
            bank_busy = 1'b0;
            estimator_busy = 1'b0;
            redespreader_busy = 1'b0;
        end else begin
            if (bench.dut.burst_start)
                bank_busy = 1'b1;
            if (bench.dut.estimator_start) begin
                estimator_busy = 1'b1;
                estimator_age = 0;
            end else if (estimator_busy)
                estimator_age++;
            if (bench.dut.redespreader_start) begin
                redespreader_busy = 1'b1;
                redespreader_age = 0;
            end else if (redespreader_busy)
                redespreader_age++;
        end
        judged = in_reset == reset_before;
        bank_due = in_reset || bank_busy;
        estimator_due = in_reset || estimator_busy;
        redespreader_due = in_reset || redespreader_busy;
        reset_before = in_reset;

        // A done seen at the next edge ends the run after that edge
        if (!in_reset && estimator_busy && estimator_age >= 2 && bench.dut.estimator_done) begin
            estimator_busy = 1'b0;
            bank_busy = 1'b0;
        end
        if (!in_reset && redespreader_busy && redespreader_age >= 2 && bench.dut.redespreader_done)
            redespreader_busy = 1'b0;
    end

    // Dump writer of the bank
    //
    // Each dump waits from its load into its hypothesis's dump register until
    // the writer takes it, once, so a pending flag is set exactly while its
    // hypothesis has a loaded dump that has not been taken. Counted at each
    // bank clock edge on the values that the edge samples.
    function automatic int group_of(input int hypothesis);
        return ((hypothesis - N_HYP / 2) >>> 1) - ((0 - N_HYP / 2) >>> 1);
    endfunction

    int               loaded [N_HYP];
    int               taken [N_HYP];
    bit               dumps_armed = 1'b0;
    bit               bank_cleared;
    logic [N_HYP-1:0] dumped;
    bit               writing;
    int               writing_hypothesis;
    int               bank_counted = 0;
    longint           pending_checks = 0;

    always @(negedge bench.clk) begin
        if (bank_ticks != bank_counted) begin
            bank_counted = bank_ticks;
            if (bank_cleared)
                dumps_armed = 1'b1;
            for (int h = 0; h < N_HYP; h++) begin
                if (bank_cleared) begin
                    loaded[h] = 0;
                    taken[h] = 0;
                end else begin
                    if (dumped[h])
                        loaded[h]++;
                    if (writing && writing_hypothesis == h)
                        taken[h]++;
                end
            end
            if (dumps_armed) begin
                for (int h = 0; h < N_HYP; h++) begin
                    if (taken[h] > loaded[h])
                        fail($sformatf("cycle %0d: hypothesis %0d written %0d times after %0d dumps", bench.cycle, h,
                                       taken[h], loaded[h]));
                    if (bench.dut.despreader_bank.pending[h] !== (loaded[h] > taken[h]))
                        fail($sformatf("cycle %0d: pending flag of hypothesis %0d is %b after %0d dumps and %0d writes",
                                       bench.cycle, h, bench.dut.despreader_bank.pending[h], loaded[h], taken[h]));
                end
                pending_checks++;
            end
        end

        // Values that the next edge samples
        bank_cleared = !bench.dut.main_reset_n || bench.dut.despreader_bank.restart;
        for (int h = 0; h < N_HYP; h++)
            dumped[h] = bench.dut.despreader_bank.group_dumped[group_of(h)];
        writing = bench.dut.despreader_bank.write_now;
        writing_hypothesis = int'(bench.dut.despreader_bank.write_hypothesis);
    end

    // Stored parity disturbed in a clear cycle
    //
    // In a cycle that clears an accumulator and loads no dump, the register is
    // not read, and the clear replaces its sum and parity at the next edge. So
    // the stored parity of every accumulator is inverted in each such cycle, by
    // a force released at once (the value stays until the edge writes the
    // register), and the bench's own checks must then see no error at all.
    longint parity_disturbed = 0;

    for (genvar h = 0; h < N_HYP; h++) begin : disturb
        for (genvar r = 0; r < 2; r++) begin : rail
            always @(negedge bench.clk)
                if (bench.dut.main_reset_n && bench.dut.despreader_bank.hypothesis[h].correlator.clear
                    && bench.dut.despreader_bank.hypothesis[h].correlator.add
                    && !bench.dut.despreader_bank.hypothesis[h].correlator.load_dump) begin
                    force bench.dut.despreader_bank.hypothesis[h].correlator.rail[r].accumulator.operand_parities =
                        !bench.dut.despreader_bank.hypothesis[h].correlator.rail[r].accumulator.operand_parities;
                    release bench.dut.despreader_bank.hypothesis[h].correlator.rail[r].accumulator.operand_parities;
                    parity_disturbed++;
                end
        end
    end

    // Samples of the re-despreader
    //
    // A run issues samples up to the last one that its last correlator window
    // takes (position 32 of symbol 127), and none after it, so that no buffer
    // word is read that no symbol uses. Checked when the unit reports done.
    int     window_end = -1;
    int     last_issued = -1;
    bit     run_open = 1'b0;
    bit     run_start;
    bit     [1:0] arming;
    int     arming_first [2];
    bit     issuing;
    int     issue_index;
    int     redespreader_counted = 0;
    longint runs_checked = 0;

    always @(negedge bench.clk) begin
        if (!bench.dut.main_reset_n)
            run_open = 1'b0;
        else if (redespreader_ticks != redespreader_counted) begin
            if (run_start) begin
                run_open = 1'b1;
                window_end = -1;
                last_issued = -1;
            end else begin
                for (int set = 0; set < 2; set++)
                    if (arming[set] && arming_first[set] + 32 > window_end)
                        window_end = arming_first[set] + 32;
                if (issuing)
                    last_issued = issue_index;
            end
            if (run_open && !run_start && bench.dut.redespreader.done) begin
                if (last_issued != window_end)
                    fail($sformatf("cycle %0d: the re-despreader's last sample is %0d, its last window ends at sample %0d",
                                   bench.cycle, last_issued, window_end));
                run_open = 1'b0;
                runs_checked++;
            end
        end
        redespreader_counted = redespreader_ticks;

        // Values that the next edge samples
        run_start = bench.dut.redespreader.start;
        for (int set = 0; set < 2; set++) begin
            arming[set] = bench.dut.redespreader.set_arm[set];
            arming_first[set] = int'(bench.dut.redespreader.set_first[set]);
        end
        issuing = bench.dut.redespreader.issue;
        issue_index = int'(bench.dut.redespreader.issue_index);
    end

    final
        $display("probe: %0d clk edges, %0d bank edges and %0d re-despreader runs judged, %0d stored parities inverted",
                 clock_checks, pending_checks, runs_checked, parity_disturbed);

endmodule
