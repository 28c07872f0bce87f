// Self-checking testbench of the burst despreader, run on the cases in tests/cases
module despreader_tb;

    localparam int BEATS = 3072;
    localparam int WORDS = 132;
    localparam int MOST_BURSTS = 8;
    localparam int MOST_JOBS = 64;
    localparam int LITE_TIMEOUT = 64;
    localparam int PACKET_TIMEOUT = 40000;

    // Register offsets
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] PRE_CODE0 = 12'h008;
    localparam logic [11:0] PRE_CODE1 = 12'h00C;
    localparam logic [11:0] SPREAD_CODE = 12'h010;
    localparam logic [11:0] TRACK = 12'h014;
    localparam logic [11:0] THRESHOLD = 12'h018;
    localparam logic [11:0] IRQ_ENABLE = 12'h020;
    localparam logic [11:0] IRQ_STATUS = 12'h024;
    localparam logic [11:0] ERROR = 12'h028;
    localparam logic [11:0] INJECT = 12'h02C;
    localparam logic [11:0] LAST_HYPOTHESIS = 12'h030;
    localparam logic [11:0] LAST_DOPPLER = 12'h034;
    localparam logic [11:0] LAST_RATE = 12'h038;
    localparam logic [11:0] LAST_ENERGY = 12'h03C;
    localparam logic [11:0] BURST_COUNT = 12'h040;
    localparam logic [11:0] STRAY_COUNT = 12'h044;
    localparam logic [11:0] STATUS = 12'h048;

    // IRQ_STATUS bits
    localparam logic [31:0] DONE = 32'h1;
    localparam logic [31:0] WEAK = 32'h2;
    localparam logic [31:0] PARITY = 32'h4;
    localparam logic [31:0] STRAY = 32'h8;

    // Random streams
    localparam int SOURCE_STREAM = 0;
    localparam int SINK_STREAM = 1;
    localparam int MAIN_STREAM = 2;
    localparam int LITE_STREAM = 3;

    // Ports
    logic        clk;
    logic        rst_n;
    logic        lite_rst_n;
    logic        clk_lite_en;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic [31:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tuser;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tready;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic        irq;
    logic        parity_err;

    despreader dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .lite_rst_n     (lite_rst_n),
        .clk_lite_en    (clk_lite_en),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .parity_err     (parity_err)
    );

    // Run settings
    string   test_name = "";
    string   cases_folder = "tests/cases";
    int      seed = 1;
    int      lite_en_delay = 0;
    real     period_ns = 13.333;
    realtime high_time = 6.667;
    realtime low_time = 6.666;
    realtime input_delay = 1.0;
    longint  watchdog_cycles = 60000;

    // Failures
    function automatic void fail(input string reason);
        $display("BENCH FAIL %s", reason);
        $error("%s", reason);
    endfunction

    // xorshift32 generators, one per process, so that runs repeat from +seed alone
    int unsigned random_state [4];

    function automatic int unsigned random_number(input int stream);
        int unsigned value;
        value = random_state[stream];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state[stream] = value;
        return value;
    endfunction

    function automatic int random_below(input int stream, input int limit);
        return int'(random_number(stream) % limit);
    endfunction

    // Clocks
    logic    fabric_clock = 1'b0;
    bit      clock_phase = 1'b0;
    realtime fabric_rise_time = 0.0;
    longint  cycle = 0;
    longint  fabric_edges = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 13.333;
        high_time = real'(longint'(period_ns * 500.0)) / 1000.0;
        low_time = period_ns - high_time;
        clk = 1'b0;
        fabric_clock = 1'b0;
        #(low_time);
        forever begin
            clock_phase = !clock_phase;
            if (clock_phase)
                fabric_rise_time = $realtime;
            fabric_clock = clock_phase;
            clk = 1'b1;
            #(high_time);
            clk = 1'b0;
            #(low_time);
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge fabric_clock)
        fabric_edges <= fabric_edges + 1;

    // clk_lite_en is high in the clk cycle before each fabric rising edge
    initial begin
        if (!$value$plusargs("lite_en_delay=%d", lite_en_delay))
            lite_en_delay = 0;
        clk_lite_en = (lite_en_delay == 0);
        forever begin
            @(posedge clk);
            #(input_delay);
            clk_lite_en = (clock_phase == (lite_en_delay != 0));
        end
    end

    always @(posedge clk)
        if (cycle > watchdog_cycles) begin
            $display("BENCH FAIL watchdog: test %s passed its budget of %0d cycles", test_name, watchdog_cycles);
            $fatal(1, "watchdog");
        end

    // Reset histories: bit 2 low means that the outputs after this edge are reset values
    bit [2:0] main_reset_history = 3'b111;
    bit [2:0] lite_reset_history = 3'b111;

    always @(posedge clk)
        main_reset_history <= {main_reset_history[1:0], rst_n};

    always @(posedge fabric_clock)
        lite_reset_history <= {lite_reset_history[1:0], lite_rst_n};

    // Case data
    logic [31:0] case_config [0:5+MOST_BURSTS];
    logic [31:0] case_beats [0:MOST_BURSTS*BEATS-1];
    logic [31:0] case_words [0:MOST_BURSTS*WORDS-1];
    string       case_name = "";
    int          case_bursts = 0;
    int          case_hypotheses = 0;

    task automatic load_case(input string name);
        logic [11:0] strongest;
        logic [7:0]  offset;
        for (int i = 0; i < 6 + MOST_BURSTS; i++)
            case_config[i] = 32'd0;
        $readmemh({cases_folder, "/", name, ".cfg.hex"}, case_config);
        $readmemh({cases_folder, "/", name, ".in.hex"}, case_beats);
        $readmemh({cases_folder, "/", name, ".out.hex"}, case_words);
        case_name = name;
        case_bursts = int'(case_config[0]);
        if (case_bursts < 1 || case_bursts > MOST_BURSTS) begin
            fail($sformatf("case %s: %0d bursts in %s/%s.cfg.hex, expected 1 to %0d", name, case_bursts, cases_folder, name,
                           MOST_BURSTS));
            case_bursts = 1;
        end

        // N_HYP from the record: d = h - N_HYP/2
        strongest = case_words[0][19:8];
        offset = case_words[0][7:0];
        case_hypotheses = 2 * (int'(strongest) - int'($signed(offset)));
        $display("case %s: %0d bursts, N_HYP %0d from its first record", name, case_bursts, case_hypotheses);
    endtask

    // True rates of a case, from the R column of NAME.txt, in record units (2^-32 cycle per sample squared)
    real case_rates [MOST_BURSTS];
    bit  rates_known = 1'b0;

    task automatic load_rates(input string name);
        int    file;
        int    burst;
        string line;
        real   offset;
        real   doppler;
        real   rate;
        file = $fopen({cases_folder, "/", name, ".txt"}, "r");
        if (file == 0) begin
            fail($sformatf("case %s: cannot open %s/%s.txt", name, cases_folder, name));
            return;
        end
        burst = 0;
        while ($fgets(line, file) > 0) begin
            if (line.len() == 0 || line.substr(0, 0) == "#")
                continue;
            if ($sscanf(line, "%f %f %f", offset, doppler, rate) != 3 || burst == MOST_BURSTS) begin
                fail($sformatf("case %s: unreadable burst line '%s'", name, line));
                break;
            end
            case_rates[burst] = rate * 2.0 ** 32;
            burst++;
        end
        $fclose(file);
        if (burst != case_bursts)
            fail($sformatf("case %s: %0d burst lines in %s.txt for %0d bursts", name, burst, name, case_bursts));
        rates_known = 1'b1;
    endtask

    // One unit of 2^-16 cycle per sub-block squared is 16 record units. An error of a whole unit already
    // uses the specification's 20 degrees of payload phase, so the bound is strict.
    localparam real RATE_UNIT = 16.0;

    function automatic void check_rate(input int burst, input logic [31:0] word);
        real units;
        real error;
        real off_half_bin;
        units = case_rates[burst] / RATE_UNIT;
        error = (real'($signed(word)) - case_rates[burst]) / RATE_UNIT;

        // A bin of the rate transform is 16 units; NAME.txt holds the rate to 12 digits
        off_half_bin = units - 8.0 - 16.0 * $floor((units - 8.0) / 16.0 + 0.5);
        if (off_half_bin > 0.001 || off_half_bin < -0.001)
            fail($sformatf("case %s burst %0d: true rate %0.4f x 2^-16 is not a half-bin rate", case_name, burst, units));
        if (error >= 1.0 || error <= -1.0)
            fail($sformatf("case %s burst %0d: record rate %0d = %0.2f x 2^-16 for a true %0.2f x 2^-16, %0.2f units off",
                           case_name, burst, $signed(word), real'($signed(word)) / RATE_UNIT, units, error));
        else
            $display("case %s burst %0d: record rate %0.2f x 2^-16 for a true %0.2f x 2^-16", case_name, burst,
                     real'($signed(word)) / RATE_UNIT, units);
    endfunction

    // Jobs for the source: a burst of the case, or beats that the block must discard
    int          job_burst [MOST_JOBS];
    int          job_beats [MOST_JOBS];
    bit          job_start_user [MOST_JOBS];
    bit          job_error [MOST_JOBS];
    bit          job_dropped [MOST_JOBS];
    int          job_strays [MOST_JOBS];
    longint      job_start [MOST_JOBS];
    int          job_taken [MOST_JOBS];
    int          job_words [MOST_JOBS];
    longint      job_pushed [MOST_JOBS];
    logic [31:0] job_record [MOST_JOBS][4];
    int          job_count = 0;
    int          source_jobs [$];
    int          expect_jobs [$];
    int          done_jobs [$];

    function automatic int new_job(input int burst, input int beats, input bit start_user);
        int job;
        if (job_count == MOST_JOBS) begin
            fail($sformatf("more than %0d source jobs in one run", MOST_JOBS));
            job_count = MOST_JOBS - 1;
        end
        job = job_count;
        job_count++;
        job_burst[job] = burst;
        job_beats[job] = beats;
        job_start_user[job] = start_user;
        job_error[job] = 1'b0;
        job_dropped[job] = 1'b0;
        job_strays[job] = 0;
        job_start[job] = -1;
        job_taken[job] = 0;
        job_words[job] = 0;
        job_pushed[job] = cycle;
        return job;
    endfunction

    function automatic int push_burst(input int burst);
        int job;
        job = new_job(burst, BEATS, 1'b1);
        source_jobs.push_back(job);
        expect_jobs.push_back(job);
        return job;
    endfunction

    // Beats without a burst start, or a discarded start when tagged
    function automatic int push_filler(input int beats, input bit start_user);
        int job;
        job = new_job(-1, beats, start_user);
        source_jobs.push_back(job);
        return job;
    endfunction

    // Source settings
    int gap_percent = 0;
    int gap_longest = 1;
    int preamble_gap = 0;
    int tail_first = -1;
    int tail_word = 0;
    int tail_gap = 0;
    int stray_beat = -1;
    int backpressure_percent = 0;

    // The sink holds m_axis_tready low on a packet's last word while
    // hold_last_word is set, until the clk edge after cycle hold_release_cycle
    bit     hold_last_word = 1'b0;
    longint hold_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    bit lite_ready_random = 1'b0;

    // Stream state of the source, the sink and the monitor
    bit  source_ready = 1'b0;
    bit  receiving = 1'b0;
    bit  input_locked = 1'b0;
    int  sink_word = 0;
    int  packets_since_reset = 0;
    int  strays_since_reset = 0;
    longint most_burst_cycles = 0;
    longint last_packet_cycle = 0;

    function automatic bit main_reset_seen();
        return main_reset_history != 3'b111;
    endfunction

    // Stream source
    task automatic source_step();
        source_ready = s_axis_tready;
        @(posedge clk);
        #(input_delay);
    endtask

    initial begin : stream_source
        int job;
        int gap;
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tdata = 32'd0;
        forever begin
            while (source_jobs.size() == 0)
                source_step();
            job = source_jobs[0];
            for (int beat = 0; beat < job_beats[job]; beat++) begin
                gap = 0;
                if (job_burst[job] >= 0 && beat == 1024)
                    gap = preamble_gap;
                if (gap_percent > 0 && random_below(SOURCE_STREAM, 100) < gap_percent)
                    gap += 1 + random_below(SOURCE_STREAM, gap_longest);

                // Slow end of a burst: beat tail_first waits for word tail_word of the packet
                if (job_burst[job] >= 0 && tail_first >= 0 && beat == tail_first) begin
                    s_axis_tvalid = 1'b0;
                    s_axis_tuser = 1'b0;
                    while (job_words[job] <= tail_word)
                        source_step();
                end
                if (job_burst[job] >= 0 && tail_first >= 0 && beat > tail_first)
                    gap += tail_gap;
                if (gap > 0) begin
                    s_axis_tvalid = 1'b0;
                    s_axis_tuser = 1'b0;
                    repeat (gap)
                        source_step();
                end
                s_axis_tvalid = 1'b1;
                s_axis_tuser = (beat == 0 && job_start_user[job]) || (job_burst[job] >= 0 && beat == stray_beat);
                if (job_burst[job] >= 0)
                    s_axis_tdata = case_beats[job_burst[job] * BEATS + beat];
                else
                    s_axis_tdata = random_number(SOURCE_STREAM);
                do
                    source_step();
                while (!source_ready);

                // Taken at the edge just passed
                job_taken[job] = beat + 1;
                if (job_burst[job] >= 0 && !job_dropped[job] && !main_reset_seen()) begin
                    if (beat == 0) begin
                        job_start[job] = cycle;
                        receiving = 1'b1;
                    end
                    if (beat == stray_beat && beat != 0) begin
                        job_strays[job]++;
                        strays_since_reset++;
                    end
                    if (beat == BEATS - 1) begin
                        receiving = 1'b0;
                        input_locked = job_words[job] < WORDS;
                    end
                end
            end
            s_axis_tvalid = 1'b0;
            s_axis_tuser = 1'b0;
            void'(source_jobs.pop_front());
        end
    end

    // Stream sink
    initial begin : stream_sink
        bit          offered;
        bit          last;
        logic [31:0] data;
        logic [31:0] expected;
        int          job;
        int          mismatches;
        bit          dropping;
        m_axis_tready = 1'b1;
        mismatches = 0;
        dropping = 1'b0;
        forever begin
            offered = m_axis_tvalid && m_axis_tready;
            data = m_axis_tdata;
            last = m_axis_tlast;
            @(posedge clk);
            #(input_delay);

            // The receiver drops a partial packet on rst_n
            if (main_reset_seen()) begin
                if (!dropping) begin
                    dropping = 1'b1;
                    if (expect_jobs.size() > 0 && job_start[expect_jobs[0]] >= 0) begin
                        job_dropped[expect_jobs[0]] = 1'b1;
                        $display("burst %0d of %s abandoned by rst_n at cycle %0d after %0d words", job_burst[expect_jobs[0]],
                                 case_name, cycle, sink_word);
                        void'(expect_jobs.pop_front());
                    end
                    sink_word = 0;
                    mismatches = 0;
                    receiving = 1'b0;
                    input_locked = 1'b0;
                    packets_since_reset = 0;
                    strays_since_reset = 0;
                    last_packet_cycle = cycle;
                end
                offered = 1'b0;
            end
            else
                dropping = 1'b0;

            if (offered) begin
                if (expect_jobs.size() == 0)
                    fail($sformatf("output word 0x%08h at cycle %0d with no burst in flight", data, cycle));
                else begin
                    job = expect_jobs[0];
                    expected = case_words[job_burst[job] * WORDS + sink_word];
                    if (sink_word == 0)
                        expected = {packets_since_reset[7:0], expected[23:22], job_error[job], expected[20:0]};
                    if (sink_word < 4)
                        job_record[job][sink_word] = expected;
                    if (sink_word == 2 && rates_known)
                        check_rate(job_burst[job], data);
                    if (data !== expected || last !== (sink_word == WORDS - 1)) begin
                        mismatches++;
                        if (mismatches <= 8)
                            $display("mismatch: case %s burst %0d word %0d: expected 0x%08h tlast %0d, got 0x%08h tlast %0d",
                                     case_name, job_burst[job], sink_word, expected, sink_word == WORDS - 1, data, last);
                    end
                    if (last && sink_word != WORDS - 1)
                        fail($sformatf("case %s burst %0d: tlast on word %0d, expected on word %0d", case_name, job_burst[job],
                                       sink_word, WORDS - 1));
                    sink_word++;
                    job_words[job] = sink_word;
                    if (sink_word == WORDS) begin
                        if (mismatches > 0)
                            fail($sformatf("case %s burst %0d: %0d of %0d packet words differ", case_name, job_burst[job],
                                           mismatches, WORDS));
                        if (cycle - job_start[job] > most_burst_cycles)
                            most_burst_cycles = cycle - job_start[job];
                        $display("case %s burst %0d: packet complete, %0d cycles from beat 0", case_name, job_burst[job],
                                 cycle - job_start[job]);
                        void'(expect_jobs.pop_front());
                        done_jobs.push_back(job);
                        last_packet_cycle = cycle;
                        packets_since_reset++;
                        input_locked = 1'b0;
                        sink_word = 0;
                        mismatches = 0;
                    end
                end
            end

            if (hold_last_word && sink_word == WORDS - 1 && cycle < hold_release_cycle)
                m_axis_tready = 1'b0;
            else if (backpressure_percent > 0)
                m_axis_tready = random_below(SINK_STREAM, 100) >= backpressure_percent;
            else
                m_axis_tready = 1'b1;
        end
    end

    // Stream rules, checked mid-cycle on the values that the next edge samples
    bit          held_output = 1'b0;
    logic [31:0] held_data = 32'd0;
    bit          held_last = 1'b0;

    always @(negedge clk) begin
        if (!main_reset_history[2] && (m_axis_tvalid || s_axis_tready))
            fail($sformatf("cycle %0d: m_axis_tvalid %0d, s_axis_tready %0d while the clk domain is in reset", cycle,
                           m_axis_tvalid, s_axis_tready));
        if (!main_reset_seen() && rst_n) begin
            if (held_output && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
                fail($sformatf("cycle %0d: output word 0x%08h withdrawn or changed before it was accepted", cycle, held_data));
            if (input_locked && s_axis_tready)
                fail($sformatf("cycle %0d: s_axis_tready high after beat 3071 before the packet's last word", cycle));
            if (receiving && !s_axis_tready)
                fail($sformatf("cycle %0d: s_axis_tready low while a burst is being received", cycle));
        end
        held_output = m_axis_tvalid && !m_axis_tready;
        held_data = m_axis_tdata;
        held_last = m_axis_tlast;
    end

    // AXI4-Lite outputs change only at rising edges of the fabric clock
    always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready or s_axil_rvalid
             or s_axil_rdata or s_axil_rresp or irq or parity_err)
        if ($realtime > 0.0 && $realtime != fabric_rise_time)
            fail($sformatf("AXI4-Lite output changed at %0.3f ns, off the fabric clock's rising edge at %0.3f ns", $realtime,
                           fabric_rise_time));

    // AXI4-Lite rules, checked after each fabric rising edge
    bit          lite_checks_armed = 1'b0;
    bit          parity_allowed = 1'b0;
    bit          held_response = 1'b0;
    bit          held_read = 1'b0;
    logic [31:0] held_read_data = 32'd0;
    bit          held_write_ready = 1'b0;
    bit          held_read_ready = 1'b0;
    int          writes_open = 0;
    int          reads_open = 0;

    always begin
        bit response_ready;
        bit read_ready;
        bit write_offered;
        bit read_offered;
        @(posedge fabric_clock);
        response_ready = s_axil_bready;
        read_ready = s_axil_rready;
        write_offered = s_axil_awvalid;
        read_offered = s_axil_arvalid;
        #(input_delay / 2);

        // Open transfers, which a reset of the domain ends
        if (write_offered && held_write_ready)
            writes_open++;
        if (response_ready && held_response)
            writes_open--;
        if (read_offered && held_read_ready)
            reads_open++;
        if (read_ready && held_read)
            reads_open--;
        if (!lite_reset_history[2]) begin
            writes_open = 0;
            reads_open = 0;
        end

        if (!lite_reset_history[2] && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid
                                       || irq || parity_err))
            fail($sformatf("fabric edge %0d: an AXI4-Lite ready or valid, irq or parity_err is high while clk_lite is in reset",
                           fabric_edges));
        if (lite_checks_armed) begin
            if (s_axil_awready !== s_axil_wready)
                fail($sformatf("fabric edge %0d: awready %0d and wready %0d differ", fabric_edges, s_axil_awready,
                               s_axil_wready));
            if (s_axil_bvalid && s_axil_bresp != 2'b00)
                fail($sformatf("fabric edge %0d: write response %0d, expected OKAY", fabric_edges, s_axil_bresp));
            if (s_axil_rvalid && s_axil_rresp != 2'b00)
                fail($sformatf("fabric edge %0d: read response %0d, expected OKAY", fabric_edges, s_axil_rresp));
            if (lite_reset_history == 3'b111) begin
                if (held_response && !response_ready && !s_axil_bvalid)
                    fail($sformatf("fabric edge %0d: bvalid fell before bready", fabric_edges));
                if (held_read && !read_ready && (!s_axil_rvalid || s_axil_rdata !== held_read_data))
                    fail($sformatf("fabric edge %0d: read data withdrawn or changed before rready", fabric_edges));
            end
            if (parity_err && !parity_allowed)
                fail($sformatf("fabric edge %0d: parity_err high with no error injected", fabric_edges));
            if (s_axil_bvalid && writes_open <= 0)
                fail($sformatf("fabric edge %0d: bvalid with no write taken", fabric_edges));
            if (s_axil_rvalid && reads_open <= 0)
                fail($sformatf("fabric edge %0d: rvalid with no read taken", fabric_edges));
        end
        held_response = s_axil_bvalid;
        held_read = s_axil_rvalid;
        held_read_data = s_axil_rdata;
        held_write_ready = s_axil_awready;
        held_read_ready = s_axil_arready;
    end

    // AXI4-Lite master on the fabric clock
    bit          seen_awready;
    bit          seen_wready;
    bit          seen_bvalid;
    logic [1:0]  seen_bresp;
    bit          seen_arready;
    bit          seen_rvalid;
    logic [31:0] seen_rdata;
    longint      write_edge = 0;
    longint      read_edge = 0;

    task automatic clock_step();
        @(posedge clk);
        #(input_delay);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count)
            clock_step();
    endtask

    task automatic fabric_step();
        seen_awready = s_axil_awready;
        seen_wready = s_axil_wready;
        seen_bvalid = s_axil_bvalid;
        seen_bresp = s_axil_bresp;
        seen_arready = s_axil_arready;
        seen_rvalid = s_axil_rvalid;
        seen_rdata = s_axil_rdata;
        @(posedge fabric_clock);
        #(input_delay);
    endtask

    // To just after a fabric rising edge, where the master changes its outputs
    task automatic fabric_align();
        realtime since;
        since = $realtime - fabric_rise_time;
        if (since < input_delay - 0.0005 || since > input_delay + 0.0005) begin
            @(posedge fabric_clock);
            #(input_delay);
        end
    endtask

    // Requests to the master, so that its code exists once and every call site stays small
    bit          request_pending = 1'b0;
    bit          request_finished = 1'b0;
    bit          request_write = 1'b0;
    logic [11:0] request_write_address = 12'h0;
    logic [31:0] request_write_data = 32'h0;
    logic [3:0]  request_strobe = 4'h0;
    bit          request_read = 1'b0;
    logic [11:0] request_read_address = 12'h0;
    bit          request_check = 1'b0;
    logic [31:0] request_expected = 32'h0;
    logic [31:0] request_mask = 32'h0;
    string       request_what = "";
    logic [31:0] reply_data = 32'h0;
    bit          request_dropped = 1'b0;

    // A master in reset drops its valids at once and gives up its access
    bit          access_open = 1'b0;
    bit          access_dropped = 1'b0;

    always @(negedge lite_rst_n)
        if (access_open) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            s_axil_arvalid = 1'b0;
            s_axil_bready = 1'b0;
            s_axil_rready = 1'b0;
            access_dropped = 1'b1;
        end

    initial begin : lite_master
        bit address_taken;
        bit data_taken;
        bit write_done;
        bit read_taken;
        bit read_done;
        bit address_now;
        bit data_now;
        bit response_now;
        bit read_now;
        bit read_data_now;
        int waited;
        forever begin
            wait (request_pending);
            request_pending = 1'b0;
            fabric_align();
            address_taken = !request_write;
            data_taken = !request_write;
            write_done = !request_write;
            read_taken = !request_read;
            read_done = !request_read;
            reply_data = 32'd0;
            waited = 0;
            access_dropped = 1'b0;
            access_open = 1'b1;
            if (request_write) begin
                s_axil_awaddr = request_write_address;
                s_axil_awvalid = 1'b1;
                s_axil_wdata = request_write_data;
                s_axil_wstrb = request_strobe;
                s_axil_wvalid = 1'b1;
            end
            if (request_read) begin
                s_axil_araddr = request_read_address;
                s_axil_arvalid = 1'b1;
            end
            s_axil_bready = request_write && !lite_ready_random;
            s_axil_rready = request_read && !lite_ready_random;
            while (!(write_done && read_done)) begin
                fabric_step();
                waited++;
                if (access_dropped)
                    break;

                // Transfers at the edge just passed
                address_now = s_axil_awvalid && seen_awready;
                data_now = s_axil_wvalid && seen_wready;
                response_now = s_axil_bready && seen_bvalid;
                read_now = s_axil_arvalid && seen_arready;
                read_data_now = s_axil_rready && seen_rvalid;
                if (response_now) begin
                    if (write_done || !(address_taken && data_taken))
                        fail($sformatf("write response at fabric edge %0d with no write taken", fabric_edges));
                    write_done = 1'b1;
                end
                if (read_data_now) begin
                    if (read_done || !read_taken)
                        fail($sformatf("read data at fabric edge %0d with no read taken", fabric_edges));
                    reply_data = seen_rdata;
                    read_done = 1'b1;
                end
                if (address_now) begin
                    address_taken = 1'b1;
                    write_edge = fabric_edges;
                    s_axil_awvalid = 1'b0;
                end
                if (data_now) begin
                    data_taken = 1'b1;
                    s_axil_wvalid = 1'b0;
                end
                if (read_now) begin
                    read_taken = 1'b1;
                    read_edge = fabric_edges;
                    s_axil_arvalid = 1'b0;
                end

                s_axil_bready = !write_done && (!lite_ready_random || random_below(LITE_STREAM, 3) == 0);
                s_axil_rready = !read_done && (!lite_ready_random || random_below(LITE_STREAM, 3) == 0);
                if (waited > LITE_TIMEOUT) begin
                    fail($sformatf("AXI4-Lite access (write 0x%03h, read 0x%03h) not complete after %0d fabric cycles",
                                   request_write ? request_write_address : 12'h0, request_read ? request_read_address : 12'h0,
                                   LITE_TIMEOUT));
                    break;
                end
            end
            access_open = 1'b0;
            request_dropped = access_dropped;
            if (request_check && access_dropped)
                fail($sformatf("%s: read of register 0x%03h dropped by lite_rst_n", request_what, request_read_address));
            else if (request_check && (reply_data & request_mask) !== (request_expected & request_mask))
                fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", request_what,
                               request_read_address, reply_data, request_expected, request_mask));
            request_finished = 1'b1;
        end
    end

    task automatic lite_access(input bit write, input logic [11:0] write_address, input logic [31:0] write_data,
                               input logic [3:0] strobe, input bit read, input logic [11:0] read_address,
                               output logic [31:0] read_data);
        request_write = write;
        request_write_address = write_address;
        request_write_data = write_data;
        request_strobe = strobe;
        request_read = read;
        request_read_address = read_address;
        request_check = 1'b0;
        request_pending = 1'b1;
        wait (request_finished);
        request_finished = 1'b0;
        read_data = reply_data;
    endtask

    task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        logic [31:0] unused;
        lite_access(1'b1, address, data, strobe, 1'b0, 12'h0, unused);
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
        request_write = 1'b0;
        request_read = 1'b1;
        request_read_address = address;
        request_check = 1'b1;
        request_expected = expected;
        request_mask = mask;
        request_what = what;
        request_pending = 1'b1;
        wait (request_finished);
        request_finished = 1'b0;
    endtask

    task automatic expect_pins(input bit expected_irq, input bit expected_parity_err, input string what);
        repeat (2)
            fabric_step();
        if (irq !== expected_irq)
            fail($sformatf("%s: irq is %0d, expected %0d", what, irq, expected_irq));
        if (parity_err !== expected_parity_err)
            fail($sformatf("%s: parity_err is %0d, expected %0d", what, parity_err, expected_parity_err));
    endtask

    // Registers of the clk_lite domain
    function automatic logic [31:0] writable(input logic [11:0] address);
        case (address)
            CTRL: return 32'h0000_0001;
            PRE_CODE0: return 32'hFFFF_FFFF;
            PRE_CODE1: return 32'hFFFF_FFFF;
            SPREAD_CODE: return 32'h0000_FFFF;
            TRACK: return 32'h0000_0037;
            THRESHOLD: return 32'h7FFF_FFFF;
            IRQ_ENABLE: return 32'h0000_000F;
            INJECT: return 32'h0000_FFF7;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] identity();
        return {24'h445301, 8'(case_hypotheses)};
    endfunction

    task automatic expect_lite_reset_values(input string what);
        expect_register(CTRL, 32'h0, what);
        expect_register(PRE_CODE0, 32'h0, what);
        expect_register(PRE_CODE1, 32'h0, what);
        expect_register(SPREAD_CODE, 32'h0, what);
        expect_register(TRACK, 32'h22, what);
        expect_register(THRESHOLD, 32'h0, what);
        expect_register(IRQ_ENABLE, 32'h0, what);
        expect_register(ERROR, 32'h0, what);
        expect_register(INJECT, 32'h0, what);
    endtask

    task automatic expect_main_reset_values(input string what);
        expect_register(LAST_HYPOTHESIS, 32'h0, what);
        expect_register(LAST_DOPPLER, 32'h0, what);
        expect_register(LAST_RATE, 32'h0, what);
        expect_register(LAST_ENERGY, 32'h0, what);
        expect_register(BURST_COUNT, 32'h0, what);
        expect_register(STRAY_COUNT, 32'h0, what);
        expect_register(STATUS, 32'h0, what);
    endtask

    // Configuration of the loaded case, read back, then CTRL.ENABLE
    task automatic configure();
        lite_write(PRE_CODE0, case_config[1]);
        lite_write(PRE_CODE1, case_config[2]);
        lite_write(SPREAD_CODE, case_config[3]);
        lite_write(TRACK, case_config[4]);
        lite_write(THRESHOLD, case_config[5]);
        expect_register(PRE_CODE0, case_config[1], "configuration");
        expect_register(PRE_CODE1, case_config[2], "configuration");
        expect_register(SPREAD_CODE, case_config[3] & writable(SPREAD_CODE), "configuration");
        expect_register(TRACK, case_config[4] & writable(TRACK), "configuration");
        expect_register(THRESHOLD, case_config[5] & writable(THRESHOLD), "configuration");
        lite_write(CTRL, 32'h1);
        expect_register(CTRL, 32'h1, "configuration");
    endtask

    // Time allowed for a job, counted from its push or the previous packet, whichever is later
    function automatic bit overdue(input int job);
        return cycle - ((job_pushed[job] > last_packet_cycle) ? job_pushed[job] : last_packet_cycle) > PACKET_TIMEOUT;
    endfunction

    task automatic wait_source_beat(input int job, input int beat);
        while (job_taken[job] <= beat) begin
            if (overdue(job)) begin
                fail($sformatf("case %s burst %0d: beat %0d not taken after %0d cycles", case_name, job_burst[job], beat,
                               PACKET_TIMEOUT));
                break;
            end
            clock_step();
        end
    endtask

    task automatic wait_sink_word(input int job, input int word);
        while (job_words[job] <= word) begin
            if (overdue(job)) begin
                fail($sformatf("case %s burst %0d: word %0d not received after %0d cycles", case_name, job_burst[job], word,
                               PACKET_TIMEOUT));
                break;
            end
            clock_step();
        end
    endtask

    task automatic wait_source_idle();
        while (source_jobs.size() > 0)
            clock_step();
    endtask

    task automatic wait_packet(input int job);
        while (done_jobs.size() == 0) begin
            if (overdue(job)) begin
                fail($sformatf("case %s burst %0d: no packet after %0d cycles (%0d words received)", case_name, job_burst[job],
                               PACKET_TIMEOUT, sink_word));
                break;
            end
            clock_step();
        end
        if (done_jobs.size() > 0 && done_jobs[0] != job)
            fail($sformatf("case %s: packet of burst %0d came before that of burst %0d", case_name, job_burst[done_jobs[0]],
                           job_burst[job]));
        if (done_jobs.size() > 0)
            void'(done_jobs.pop_front());
    endtask

    // Record registers, counters and interrupt status after a packet
    task automatic check_after_packet(input int job, input bit next_burst_running, input bit clear = 1'b1,
                                      input logic [31:0] status_mask = 32'hF);
        logic [31:0] status;
        string what;
        what = $sformatf("after burst %0d of %s", job_burst[job], case_name);
        repeat (4)
            fabric_step();
        expect_register(LAST_HYPOTHESIS, job_record[job][0], what);
        expect_register(LAST_DOPPLER, job_record[job][1], what);
        expect_register(LAST_RATE, job_record[job][2], what);
        expect_register(LAST_ENERGY, job_record[job][3], what);
        expect_register(BURST_COUNT, packets_since_reset, what);
        expect_register(STRAY_COUNT, strays_since_reset, what);
        status = DONE;
        if (job_record[job][0][20])
            status |= WEAK;
        if (job_error[job])
            status |= PARITY;
        if (job_strays[job] > 0)
            status |= STRAY;
        expect_register(IRQ_STATUS, status, what, status_mask);
        if (!next_burst_running)
            expect_register(STATUS, 32'h0, what);
        if (clear) begin
            lite_write(IRQ_STATUS, 32'hF);
            expect_register(IRQ_STATUS, 32'h0, what);
        end
    endtask

    // One burst alone, with STATUS read while it runs
    task automatic run_burst(input int burst);
        int job;
        job = push_burst(burst);
        wait_source_beat(job, 500);
        expect_register(STATUS, 32'h3, $sformatf("burst %0d of %s while receiving", burst, case_name));
        wait_source_beat(job, BEATS - 1);
        wait_cycles(20);
        expect_register(STATUS, 32'h2, $sformatf("burst %0d of %s after its input", burst, case_name));
        wait_packet(job);
        check_after_packet(job, 1'b0);
    endtask

    task automatic run_case(input string name);
        load_case(name);
        configure();
        for (int burst = 0; burst < case_bursts; burst++)
            run_burst(burst);
    endtask

    // Resets, driven just after a clk edge like every other input
    task automatic pulse_main_reset(input int length);
        rst_n = 1'b0;
        wait_cycles(length);
        rst_n = 1'b1;
    endtask

    task automatic pulse_lite_reset(input int length);
        lite_rst_n = 1'b0;
        wait_cycles(length);
        lite_rst_n = 1'b1;
    endtask

    // Phase 0 starts just after a fabric rising edge, phase 1 one clk cycle later
    task automatic align_phase(input int phase);
        clock_step();
        if (clock_phase != (phase == 0))
            clock_step();
    endtask

    // A read held from the third clk_lite edge of the reset on must be taken only after the release
    task automatic read_across_lite_reset(input logic [11:0] address, input logic [31:0] expected, input string what);
        repeat (3)
            @(posedge fabric_clock);
        #(input_delay);
        expect_register(address, expected, what);
    endtask

    task automatic lite_reset_in_burst(input int phase);
        string what;
        what = $sformatf("lite_rst_n alone in phase %0d at cycle %0d", phase, cycle);
        align_phase(phase);
        $display("%s", what);
        fork
            pulse_lite_reset(8);
            read_across_lite_reset(TRACK, 32'h22, what);
        join
        expect_lite_reset_values(what);
        expect_register(IRQ_STATUS, 32'h0, what, DONE | PARITY | STRAY);
        expect_register(BURST_COUNT, packets_since_reset, what);
        expect_register(STATUS, 32'h3, what, 32'h2);
    endtask

    // Beat 0 offered for the third clk edge after rst_n falls, the edge that
    // clears the input stage. It must wait and be taken in the first cycle
    // out of reset, at the fourth edge after rst_n rises.
    task automatic beat_at_main_reset();
        int     job;
        longint fall;
        string  what;
        clock_step();
        fall = cycle;
        what = $sformatf("beat 0 offered for the third clk edge after rst_n fell at cycle %0d", fall);
        $display("%s", what);
        fork
            pulse_main_reset(4);
            begin
                clock_step();
                @(negedge clk);
                job = push_burst(0);
                @(negedge clk);
                if (!(s_axis_tvalid && s_axis_tuser))
                    fail($sformatf("%s: beat 0 not offered", what));
            end
        join
        wait_source_beat(job, 0);
        if (job_start[job] < 0) begin
            fail($sformatf("%s: taken while the clk domain is in reset", what));

            // Lost, so no packet is expected for it
            job_dropped[job] = 1'b1;
            void'(expect_jobs.pop_back());
            wait_source_idle();
        end
        else begin
            if (job_start[job] != fall + 8)
                fail($sformatf("%s: taken at edge %0d after the fall, expected edge 8", what, job_start[job] - fall));
            wait_packet(job);
            check_after_packet(job, 1'b0, 1'b0);
        end
    endtask

    // A packet's last word accepted at the second clk edge after rst_n falls,
    // one edge before the reset acts (interface, Resets): the packet is
    // delivered whole, and with IRQ_ENABLE.DONE set neither DONE nor irq rises
    // and BURST_COUNT stays 0 after the reset
    task automatic last_word_at_main_reset(input int burst);
        int     job;
        longint fall;
        bit     taken;
        logic [31:0] expected;
        string  what;
        lite_write(IRQ_STATUS, 32'hF);
        lite_write(IRQ_ENABLE, DONE);
        expect_pins(1'b0, 1'b0, "before the last word at rst_n");
        hold_last_word = 1'b1;
        hold_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
        job = push_burst(burst);
        expected = case_words[burst * WORDS + WORDS - 1];

        // The last word waits with m_axis_tready low
        while (!(sink_word == WORDS - 1 && m_axis_tvalid && m_axis_tlast)) begin
            if (overdue(job)) begin
                fail($sformatf("case %s burst %0d: last word not offered after %0d cycles", case_name, burst,
                               PACKET_TIMEOUT));
                break;
            end
            clock_step();
        end
        fall = cycle;
        what = $sformatf("last word taken at the second clk edge after rst_n fell at cycle %0d", fall);
        $display("%s", what);
        hold_release_cycle = fall + 1;
        rst_n = 1'b0;
        clock_step();
        @(negedge clk);
        taken = m_axis_tvalid && m_axis_tready && m_axis_tlast;
        if (!taken)
            fail($sformatf("%s: the last word was not offered with m_axis_tready high at the second edge", what));
        else if (m_axis_tdata !== expected)
            fail($sformatf("%s: last word 0x%08h, expected 0x%08h", what, m_axis_tdata, expected));
        clock_step();
        wait_cycles(2);
        rst_n = 1'b1;
        hold_last_word = 1'b0;
        if (!job_dropped[job])
            fail($sformatf("%s: the sink did not drop the packet at rst_n", what));

        // DONE would set by the third clk edge after the first edge out of reset
        repeat (40) begin
            clock_step();
            if (irq !== 1'b0)
                fail($sformatf("%s: irq %0d at cycle %0d after the reset", what, irq, cycle));
        end
        expect_register(IRQ_STATUS, 32'h0, what, DONE);
        expect_register(BURST_COUNT, 32'h0, what);
        expect_pins(1'b0, 1'b0, what);
        lite_write(IRQ_ENABLE, 32'h0);
    endtask

    // To just after edge L0, at which the write's ready rises
    task automatic wait_write_ready(output longint ready_cycle);
        while (!s_axil_awready)
            clock_step();
        ready_cycle = cycle;
    endtask

    // A write of SPREAD_CODE and a read, dropped with lite_rst_n in either clk
    // cycle before the handshake edge L1, while beat 0 of a burst is taken at
    // L1 or one clk edge later. The reset acts at L3, so the burst copies the
    // code written before.
    task automatic code_write_at_lite_reset(input bit late_fall, input bit late_beat);
        int          job;
        longint      ready_cycle;
        logic [31:0] value;
        string       what;
        what = $sformatf("SPREAD_CODE write and read dropped by lite_rst_n in phase %0d, beat 0 at L1 + %0d", late_fall,
                         late_beat);
        $display("%s", what);
        fork
            lite_access(1'b1, SPREAD_CODE, ~case_config[3], 4'hF, 1'b1, SPREAD_CODE, value);
            begin
                wait_write_ready(ready_cycle);
                fork
                    begin
                        if (late_fall)
                            clock_step();
                        pulse_lite_reset(8);
                    end
                    begin
                        if (late_beat)
                            clock_step();
                        @(negedge clk);
                        job = push_burst(0);
                    end
                join
            end
        join
        if (!request_dropped)
            fail($sformatf("%s: the access was not dropped", what));
        if (job_start[job] != ready_cycle + 2 + late_beat)
            fail($sformatf("%s: beat 0 taken at cycle %0d, expected %0d", what, job_start[job], ready_cycle + 2 + late_beat));
        expect_register(SPREAD_CODE, 32'h0, what);
        wait_packet(job);
        check_after_packet(job, 1'b0, 1'b0);
    endtask

    // A write of IRQ_STATUS or IRQ_ENABLE dropped with lite_rst_n leaves irq
    // as it was until the reset acts at L3
    task automatic irq_write_at_lite_reset(input logic [11:0] address, input logic [31:0] data, input bit expected_irq,
                                           input bit late_fall);
        longint ready_cycle;
        string  what;
        what = $sformatf("write of 0x%08h to 0x%03h dropped by lite_rst_n in phase %0d", data, address, late_fall);
        $display("%s", what);
        expect_register(IRQ_STATUS, DONE, {what, ", before"}, DONE);
        expect_pins(expected_irq, 1'b0, {what, ", before"});
        fork
            lite_write(address, data);
            begin
                wait_write_ready(ready_cycle);
                fork
                    begin
                        if (late_fall)
                            clock_step();
                        pulse_lite_reset(8);
                    end
                    repeat (2) begin
                        @(posedge fabric_clock);
                        #(input_delay);
                        if (irq !== expected_irq)
                            fail($sformatf("%s: irq %0d after fabric edge %0d, before the reset acts", what, irq, fabric_edges));
                    end
                join
            end
        join
        if (!request_dropped)
            fail($sformatf("%s: the write was not dropped", what));
        expect_register(address, 32'h0, what);
        expect_pins(1'b0, 1'b0, what);
    endtask

    // Tests
    task automatic test_workload();
        int jobs [MOST_BURSTS];
        load_case("workload");
        configure();
        most_burst_cycles = 0;
        for (int burst = 0; burst < case_bursts; burst++)
            jobs[burst] = push_burst(burst);
        for (int burst = 0; burst < case_bursts; burst++) begin
            wait_packet(jobs[burst]);
            check_after_packet(jobs[burst], burst < case_bursts - 1);
        end
        $display("FIGURE burst_cycles %0d", most_burst_cycles);
    endtask

    // Strongest hypothesis at the largest offset, with its last dumps held back by an input gap
    task automatic test_gap();
        load_case("offset_max");
        configure();
        preamble_gap = 200;
        run_burst(0);
        preamble_gap = 0;
    endtask

    // Exact half-bin rates at the corners of the rate and Doppler ranges
    task automatic test_half_bin();
        load_case("half_bin");
        load_rates("half_bin");
        configure();
        for (int burst = 0; burst < case_bursts; burst++)
            run_burst(burst);
        rates_known = 1'b0;
    endtask

    // The last symbol needs no sample past its window, so with a slow end of
    // the input its packet can leave before beat 3071. The next burst follows.
    task automatic test_slow_tail(input int first, input int word, input int spacing);
        int job;
        load_case("workload");
        configure();
        tail_first = first;
        tail_word = word;
        tail_gap = spacing;
        $display("beats %0d to %0d wait for word %0d of the packet, %0d idle cycles before each later beat", first, BEATS - 1,
                 word, spacing);
        job = push_burst(0);
        wait_source_idle();
        tail_first = -1;
        wait_packet(job);
        check_after_packet(job, 1'b0);
        run_burst(1);
    endtask

    task automatic test_stress();
        int job;
        logic [31:0] value;
        load_case("workload");
        configure();
        gap_percent = 25;
        gap_longest = 6;
        backpressure_percent = 30;
        lite_ready_random = 1'b1;
        for (int round = 0; round < 3; round++) begin
            // A slow source, so that the re-despreader catches up with the writer
            if (round == 2) begin
                gap_percent = 100;
                gap_longest = 12;
            end
            void'(push_filler(1 + random_below(MAIN_STREAM, 40), 1'b0));
            stray_beat = (round == 0) ? 1100 + random_below(MAIN_STREAM, 1900) : -1;
            job = push_burst(round % case_bursts);
            if (round == 0) begin
                // The burst keeps the values copied at its start
                wait_source_beat(job, 200 + random_below(MAIN_STREAM, 2000));
                value = random_number(MAIN_STREAM);
                lite_write(PRE_CODE0, ~case_config[1]);
                lite_write(PRE_CODE1, ~case_config[2]);
                lite_write(SPREAD_CODE, ~case_config[3]);
                lite_write(TRACK, case_config[4] ^ 32'h37);
                lite_write(THRESHOLD, value);
                lite_write(CTRL, 32'h0);
                expect_register(PRE_CODE0, ~case_config[1], "write during a burst");
                expect_register(PRE_CODE1, ~case_config[2], "write during a burst");
                expect_register(SPREAD_CODE, ~case_config[3] & writable(SPREAD_CODE), "write during a burst");
                expect_register(TRACK, (case_config[4] ^ 32'h37) & writable(TRACK), "write during a burst");
                expect_register(THRESHOLD, value & writable(THRESHOLD), "write during a burst");
                expect_register(CTRL, 32'h0, "write during a burst");
            end
            wait_packet(job);
            check_after_packet(job, 1'b0);
            if (round == 0) begin
                // Disabled: every beat is discarded, a burst start included
                void'(push_filler(200, 1'b1));
                wait_source_idle();
                wait_cycles(300);
                if (expect_jobs.size() != 0 || sink_word != 0)
                    fail("output while CTRL.ENABLE is low");
                expect_register(STATUS, 32'h0, "beats while disabled");
                configure();
            end
        end
    endtask

    task automatic test_resets();
        int abandoned;
        int job;
        int first_phase;
        int offset;
        string what;
        load_case("workload");
        configure();

        // rst_n alone while receiving, while estimating and while sending
        for (int phase = 0; phase < 3; phase++) begin
            abandoned = push_burst(phase % case_bursts);
            job = push_burst((phase + 1) % case_bursts);
            case (phase)
                0: wait_source_beat(abandoned, 1 + random_below(MAIN_STREAM, 3000));
                1: begin
                    wait_source_beat(abandoned, BEATS - 1);
                    wait_cycles(10 + random_below(MAIN_STREAM, 2000));
                end
                default: begin
                    wait_sink_word(abandoned, random_below(MAIN_STREAM, 120));
                    wait_cycles(random_below(MAIN_STREAM, 4));
                end
            endcase
            $display("rst_n alone for 4 cycles at cycle %0d, phase %0d of clk_lite", cycle, clock_phase);
            pulse_main_reset(4);
            if (!job_dropped[abandoned])
                fail($sformatf("rst_n at cycle %0d abandoned no burst", cycle));
            wait_packet(job);
            check_after_packet(job, 1'b0);
        end
        last_word_at_main_reset(0);

        // lite_rst_n alone, twice in one burst, in both clk phases of clk_lite_en
        job = push_burst(0);
        first_phase = random_below(MAIN_STREAM, 2);
        wait_source_beat(job, 0);
        wait_cycles(50 + random_below(MAIN_STREAM, 1000));
        lite_reset_in_burst(first_phase);
        wait_cycles(20 + random_below(MAIN_STREAM, 1000));
        lite_reset_in_burst(1 - first_phase);
        wait_packet(job);
        check_after_packet(job, 1'b0, 1'b1, job_record[job][0][20] ? (DONE | PARITY | STRAY) : 32'hF);
        configure();

        // Both resets, together for seed 1, else apart by a few cycles in either order
        job = push_burst(1 % case_bursts);
        wait_source_beat(job, 0);
        offset = 50 + random_below(MAIN_STREAM, 9000);
        while (offset > 0 && job_words[job] < 100) begin
            clock_step();
            offset--;
        end
        offset = (seed == 1) ? 0 : random_below(MAIN_STREAM, 13) - 6;
        align_phase(random_below(MAIN_STREAM, 2));
        what = $sformatf("rst_n %0d cycles after lite_rst_n at cycle %0d", offset, cycle);
        $display("%s", what);
        fork
            begin
                if (offset > 0)
                    wait_cycles(offset);
                void'(push_filler(64, 1'b0));
                pulse_main_reset(4);
            end
            begin
                if (offset < 0)
                    wait_cycles(-offset);
                fork
                    pulse_lite_reset(8);
                    read_across_lite_reset(CTRL, 32'h0, what);
                join
            end
        join
        if (!job_dropped[job])
            fail($sformatf("%s: no burst abandoned", what));
        expect_lite_reset_values(what);
        expect_main_reset_values(what);
        wait_source_idle();
        wait_cycles(50);
        if (expect_jobs.size() != 0 || sink_word != 0)
            fail($sformatf("%s: output after the resets", what));
        configure();
        run_burst(2 % case_bursts);

        // Resets that fall just before a transfer's edge, each packet leaving DONE set
        first_phase = seed % 2;
        beat_at_main_reset();
        irq_write_at_lite_reset(IRQ_ENABLE, DONE, 1'b0, first_phase);
        configure();
        code_write_at_lite_reset(first_phase, 1 - first_phase);
        lite_write(IRQ_ENABLE, DONE);
        irq_write_at_lite_reset(IRQ_STATUS, DONE, 1'b1, 1 - first_phase);
    endtask

    task automatic test_registers();
        logic [11:0] rw [8];
        logic [31:0] value;
        logic [31:0] pattern;
        logic [31:0] reset_value;
        rw = '{CTRL, PRE_CODE0, PRE_CODE1, SPREAD_CODE, TRACK, THRESHOLD, IRQ_ENABLE, INJECT};
        load_case("workload");

        // Reset values, the first read in the first fabric cycle after the power-up reset
        expect_register(ID, identity(), "ID");
        expect_lite_reset_values("power-up reset");
        expect_register(IRQ_STATUS, 32'h0, "power-up reset");
        expect_main_reset_values("power-up reset");
        expect_register(12'h01C, 32'h0, "unmapped");
        expect_register(12'h04C, 32'h0, "unmapped");
        expect_register(12'hFFC, 32'h0, "unmapped");
        expect_pins(1'b0, 1'b0, "power-up reset");

        // Read and write, with byte strobes
        foreach (rw[i]) begin
            pattern = random_number(MAIN_STREAM);
            lite_write(rw[i], 32'hFFFF_FFFF);
            expect_register(rw[i], writable(rw[i]), "all ones");
            lite_write(rw[i], 32'h0);
            expect_register(rw[i], 32'h0, "all zeros");
            lite_write(rw[i], pattern);
            expect_register(rw[i], pattern & writable(rw[i]), "pattern");
            lite_write(rw[i], 32'hFFFF_FFFF);
            lite_write(rw[i], 32'h0, 4'b0101);
            expect_register(rw[i], 32'hFF00_FF00 & writable(rw[i]), "strobes 0101");
            lite_write(rw[i], 32'h0);
            lite_write(rw[i], pattern, 4'b1010);
            expect_register(rw[i], pattern & 32'hFF00_FF00 & writable(rw[i]), "strobes 1010");
            lite_write(rw[i], (rw[i] == TRACK) ? 32'h22 : 32'h0);
        end
        expect_lite_reset_values("registers restored");

        // The last write before lite_rst_n stays at the address and data pins, and must not come back after the reset
        foreach (rw[i]) begin
            reset_value = (rw[i] == TRACK) ? 32'h22 : 32'h0;
            lite_write(rw[i], writable(rw[i]) ^ reset_value);
            pulse_lite_reset(8);
            expect_register(rw[i], reset_value, "written just before lite_rst_n");
        end

        // Read-only and unmapped writes are ignored, address bits 1:0 too
        lite_write(ID, 32'h0);
        expect_register(ID, identity(), "write to ID");
        for (logic [11:0] address = LAST_HYPOTHESIS; address <= STATUS; address += 12'h4) begin
            lite_write(address, 32'hFFFF_FFFF);
            expect_register(address, 32'h0, "write to a read-only register");
        end
        lite_write(12'h01C, 32'hFFFF_FFFF);
        expect_register(12'h01C, 32'h0, "write to an unmapped address");

        // Aliases above the map
        foreach (rw[i])
            for (int bit_index = 7; bit_index < 12; bit_index++) begin
                lite_write(rw[i] ^ (12'h1 << bit_index), 32'hFFFF_FFFF);
                expect_register(rw[i] ^ (12'h1 << bit_index), 32'h0, "alias above the map");
                expect_register(rw[i], (rw[i] == TRACK) ? 32'h22 : 32'h0, "write to an alias above the map");
            end
        expect_lite_reset_values("after writes to read-only and unmapped addresses");
        lite_write(PRE_CODE0 | 12'h2, 32'h1234_5678);
        expect_register(PRE_CODE0 | 12'h3, 32'h1234_5678, "address bits 1:0");
        expect_register(PRE_CODE0, 32'h1234_5678, "address bits 1:0");

        // A read taken with a write to the same register returns the old value
        lite_write(PRE_CODE1, 32'hA5A5_0F0F);
        lite_access(1'b1, PRE_CODE1, 32'h5A5A_F0F0, 4'hF, 1'b1, PRE_CODE1, value);
        if (write_edge != read_edge)
            fail($sformatf("write and read of PRE_CODE1 taken at fabric edges %0d and %0d, expected together", write_edge,
                           read_edge));
        if (value !== 32'hA5A5_0F0F)
            fail($sformatf("read taken with a write to PRE_CODE1 returns 0x%08h, expected the old 0xA5A50F0F", value));
        expect_register(PRE_CODE1, 32'h5A5A_F0F0, "after the same-cycle write");

        // W1C with nothing set
        lite_write(IRQ_STATUS, 32'hF);
        lite_write(ERROR, 32'h1);
        expect_register(IRQ_STATUS, 32'h0, "W1C of clear bits");
        expect_register(ERROR, 32'h0, "W1C of clear bits");

        // Disabled: every beat is discarded, a burst start included
        void'(push_filler(200, 1'b1));
        wait_source_idle();
        wait_cycles(300);
        if (expect_jobs.size() != 0 || sink_word != 0)
            fail("output while CTRL.ENABLE is low");
        expect_register(STATUS, 32'h0, "beats while disabled");
        expect_register(IRQ_STATUS, 32'h0, "beats while disabled");
    endtask

    task automatic test_inject();
        logic [31:0] value;
        logic [11:0] strongest;
        int          job;
        load_case("workload");
        configure();

        // Check carry of the I rail of the strongest hypothesis
        parity_allowed = 1'b1;
        lite_write(IRQ_ENABLE, PARITY);
        strongest = case_words[0][19:8];
        value = {16'h0, strongest[7:0], 4'(1 + random_below(MAIN_STREAM, 13)), 4'b0001};
        lite_write(INJECT, value);
        expect_register(INJECT, value, "INJECT");
        expect_pins(1'b0, 1'b0, "before injection");
        job = push_burst(0);
        job_error[job] = 1'b1;
        wait_source_beat(job, 1023);
        expect_pins(1'b1, 1'b1, "check carry injected, end of preamble");
        wait_packet(job);
        check_after_packet(job, 1'b0, 1'b0);
        expect_register(ERROR, 32'h1, "check carry injected");
        expect_pins(1'b1, 1'b1, "check carry injected");

        // W1C of aliases above the map
        for (int bit_index = 7; bit_index < 12; bit_index++) begin
            lite_write(ERROR ^ (12'h1 << bit_index), 32'h1);
            lite_write(IRQ_STATUS ^ (12'h1 << bit_index), 32'hF);
        end
        expect_register(ERROR, 32'h1, "W1C of aliases above the map");
        expect_register(IRQ_STATUS, DONE | PARITY, "W1C of aliases above the map", DONE | PARITY);

        // irq follows IRQ_STATUS & IRQ_ENABLE
        lite_write(IRQ_ENABLE, 32'h0);
        expect_pins(1'b0, 1'b1, "IRQ_ENABLE 0");
        lite_write(IRQ_ENABLE, DONE);
        expect_pins(1'b1, 1'b1, "IRQ_ENABLE DONE");
        lite_write(IRQ_STATUS, 32'h0);
        expect_register(IRQ_STATUS, DONE | PARITY, "W1C of zeros", DONE | PARITY);
        lite_write(IRQ_STATUS, DONE);
        expect_register(IRQ_STATUS, PARITY, "W1C of DONE", DONE | PARITY);
        expect_pins(1'b0, 1'b1, "DONE cleared");
        lite_write(IRQ_ENABLE, PARITY);
        expect_pins(1'b1, 1'b1, "IRQ_ENABLE PARITY");
        lite_write(IRQ_STATUS, PARITY);
        expect_register(IRQ_STATUS, 32'h0, "W1C of PARITY", DONE | PARITY);
        expect_pins(1'b0, 1'b1, "PARITY cleared");
        lite_write(ERROR, 32'h0);
        expect_register(ERROR, 32'h1, "ERROR written with 0");

        // Predicted parity of the Q rail, with INJECT cleared once the burst has started
        strongest = case_words[WORDS][19:8];
        value = {16'h0, strongest[7:0], 4'(1 + random_below(MAIN_STREAM, 13)), 4'b0111};
        lite_write(INJECT, value);
        job = push_burst(1 % case_bursts);
        job_error[job] = 1'b1;
        wait_source_beat(job, 500);
        lite_write(INJECT, 32'h0);

        // The checker flags the error in every cycle, so the W1C meets a hardware set
        lite_write(IRQ_STATUS, PARITY);
        expect_register(IRQ_STATUS, PARITY, "W1C of PARITY during an injected burst", PARITY);
        wait_packet(job);
        check_after_packet(job, 1'b0, 1'b0);
        expect_register(ERROR, 32'h1, "predicted parity injected");
        expect_pins(1'b1, 1'b1, "predicted parity injected");
        lite_write(ERROR, 32'h1);
        expect_register(ERROR, 32'h0, "W1C of ERROR");
        lite_write(IRQ_STATUS, 32'hF);
        expect_register(IRQ_STATUS, 32'h0, "W1C of every bit");
        expect_pins(1'b0, 1'b0, "errors cleared");

        // A burst started with INJECT clear reports no error after a burst that
        // left a register with an inverted parity, in every accumulator
        for (int hypothesis = 0; hypothesis < case_hypotheses; hypothesis++)
            for (int rail = 0; rail < 2; rail++)
                stale_parity(hypothesis, rail);
        parity_allowed = 1'b0;

        // No injection once INJECT is clear
        run_burst(2 % case_bursts);
    endtask

    // The injected burst gives the accumulator an odd count of adds in its
    // first sub-block, so its predicted parity ends inverted, and rst_n
    // abandons it before any later cycle reads the register. The next burst
    // clears the register at its first chip without reading it, so it must
    // stay silent. Both bursts are fillers: a start and a few beats only.
    task automatic stale_parity(input int hypothesis, input int rail);
        int    offset;
        string what;
        what = $sformatf("predicted parity injected into hypothesis %0d rail %0d", hypothesis, rail);

        // Hypotheses of a positive chip offset add from beat 'offset' on
        offset = (hypothesis - case_hypotheses / 2) >>> 1;
        lite_write(INJECT, {16'h0, 8'(hypothesis), 4'h0, 1'b0, 1'(rail), 2'b11});
        void'(push_filler(21 + ((offset > 0) ? offset : 0), 1'b1));
        wait_source_idle();
        wait_cycles(10);
        pulse_main_reset(4);
        expect_register(ERROR, 32'h1, what);

        lite_write(INJECT, 32'h0);
        lite_write(ERROR, 32'h1);
        lite_write(IRQ_STATUS, 32'hF);
        void'(push_filler(40, 1'b1));
        wait_source_idle();
        wait_cycles(10);
        expect_register(ERROR, 32'h0, {"burst after one with ", what});
        expect_register(IRQ_STATUS, 32'h0, {"burst after one with ", what}, PARITY);
        expect_pins(1'b0, 1'b0, {"burst after one with ", what});
        pulse_main_reset(4);
    endtask

    // Main sequence
    initial begin : main_sequence
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_folder));
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (int stream = 0; stream < 4; stream++)
            random_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (stream + 1) + 1;

        rst_n = 1'b0;
        lite_rst_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'h0;
        s_axil_awaddr = 12'h0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 32'h0;
        s_axil_wstrb = 4'h0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = 12'h0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;

        // Power-up reset
        wait_cycles(16);
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
        lite_checks_armed = 1'b1;

        case (test_name)
            "workload": begin
                watchdog_cycles = 70000;
                test_workload();
            end
            "gap": begin
                watchdog_cycles = 60000;
                test_gap();

                // With 7 idle cycles the re-despreader's last buffer read returns before the packet has left
                test_slow_tail(BEATS - 12, 130, 7);
            end
            "slow_tail": begin
                watchdog_cycles = 40000;
                test_slow_tail(BEATS - 2, WORDS - 1, 0);
            end
            "stress": begin
                watchdog_cycles = 60000;
                test_stress();
            end
            "resets": begin
                watchdog_cycles = 150000;
                test_resets();
            end
            "registers": begin
                watchdog_cycles = 20000;
                test_registers();
            end
            "inject": begin
                watchdog_cycles = 60000;
                test_inject();
            end
            "edges": begin
                watchdog_cycles = 150000;
                run_case("range_edges");
                test_half_bin();
            end
            "half_bin": begin
                watchdog_cycles = 110000;
                test_half_bin();
            end
            "offsets": begin
                watchdog_cycles = 80000;
                run_case("offset_min");
                run_case("offset_max");
            end
            "offset_min", "offset_max", "weak", "tracking": begin
                watchdog_cycles = 80000;
                run_case(test_name);
            end
            default:
                fail($sformatf("unknown test '%s'; give +test=NAME", test_name));
        endcase

        wait_cycles(10);
        if (expect_jobs.size() != 0 || done_jobs.size() != 0)
            fail($sformatf("%0d bursts without a packet, %0d packets not checked", expect_jobs.size(), done_jobs.size()));
        $display("test %s: %0d cycles", test_name, cycle);
        $display("BENCH PASS");
        $finish;
    end

endmodule
