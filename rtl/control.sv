// Burst sequencer, stream ports and the clk side of the register file.
// The receive side takes beat 0 on s_axis_tuser, hands beats 0 to 3071 to the
// buffer and the bank, and then holds s_axis_tready low until the packet has
// left. The processing side starts the estimator when the bank has all its
// dumps, queues the record, starts the re-despreader and sends record and
// symbols through a two-entry output stage onto m_axis.
module control #(
    parameter int N_HYP = 16
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clk_lite,
    input  logic               lite_rst_n,
    input  logic               clk_lite_en,

    input  logic [11:0]        s_axil_awaddr,
    input  logic               s_axil_awvalid,
    output logic               s_axil_awready,
    input  logic [31:0]        s_axil_wdata,
    input  logic [3:0]         s_axil_wstrb,
    input  logic               s_axil_wvalid,
    output logic               s_axil_wready,
    output logic [1:0]         s_axil_bresp,
    output logic               s_axil_bvalid,
    input  logic               s_axil_bready,
    input  logic [11:0]        s_axil_araddr,
    input  logic               s_axil_arvalid,
    output logic               s_axil_arready,
    output logic [31:0]        s_axil_rdata,
    output logic [1:0]         s_axil_rresp,
    output logic               s_axil_rvalid,
    input  logic               s_axil_rready,
    output logic               irq,
    output logic               parity_err,

    input  logic [31:0]        s_axis_tdata,
    input  logic               s_axis_tvalid,
    input  logic               s_axis_tuser,
    output logic               s_axis_tready,

    output logic [31:0]        m_axis_tdata,
    output logic               m_axis_tvalid,
    output logic               m_axis_tlast,
    input  logic               m_axis_tready,

    output logic               burst_start,
    output logic               beat_valid,
    output logic [11:0]        beat_index,
    output logic [31:0]        beat_data,

    output logic [63:0]        pre_code,
    output logic               inject_enable,
    output logic               inject_target,
    output logic               inject_rail,
    output logic [3:0]         inject_carry,
    output logic [7:0]         inject_hypothesis,
    input  logic               dumps_done,
    input  logic [7:0]         best_hypothesis,
    input  logic [30:0]        best_energy,
    input  logic               error_event,

    output logic               estimator_start,
    input  logic               estimator_done,
    input  logic [31:0]        doppler,
    input  logic [31:0]        rate,

    output logic               redespreader_start,
    output logic signed [7:0]  code_offset,
    output logic [31:0]        record_doppler,
    output logic [31:0]        record_rate,
    output logic [15:0]        spread_code,
    output logic [2:0]         dead_zone,
    output logic [1:0]         prompt_limit,
    input  logic               symbol_valid,
    input  logic [31:0]        symbol_data,
    output logic               symbol_ready,
    input  logic               redespreader_done,

    output logic               bank_clock_enable,
    output logic               estimator_clock_enable,
    output logic               redespreader_clock_enable
);

    localparam logic [11:0] LAST_PREAMBLE_BEAT = 12'd1023;
    localparam logic [11:0] LAST_BEAT = 12'd3071;
    localparam logic [7:0]  HALF_WINDOW = 8'(N_HYP / 2);

    typedef enum logic [1:0] {
        RECEIVE_IDLE,
        RECEIVE_BURST,
        RECEIVE_WAIT
    } receive_state_t;

    typedef enum logic [1:0] {
        PROCESS_IDLE,
        PROCESS_BANK,
        PROCESS_ESTIMATE,
        PROCESS_OUTPUT
    } process_state_t;

    receive_state_t receive_state;
    receive_state_t receive_state_next;
    process_state_t process_state;
    process_state_t process_state_next;

    // Configuration from the register file
    logic        lite_enable;
    logic [63:0] lite_pre_code;
    logic [15:0] lite_spread_code;
    logic [2:0]  lite_dead_zone;
    logic [1:0]  lite_prompt_limit;
    logic [30:0] lite_threshold;
    logic        lite_inject_enable;
    logic        lite_inject_target;
    logic        lite_inject_rail;
    logic [3:0]  lite_inject_carry;
    logic [7:0]  lite_inject_hypothesis;
    logic [30:0] threshold;

    // Input stage
    logic        input_valid;
    logic [31:0] input_data;
    logic        input_user;
    logic        burst_begins;
    logic        burst_beat;
    logic        stray_beat;
    logic        last_beat;
    logic        last_beat_at_pins;
    logic [11:0] beat_count;
    logic        preamble_passed;

    // Processing
    logic        estimator_starts;
    logic        estimator_settle;
    logic        estimator_finished;
    logic        redespreader_settle;
    logic        redespreader_finished;
    logic        redespreader_running;
    logic        bank_clock_ran;
    logic        error_seen;
    logic        burst_error;
    logic        weak_burst;
    logic [31:0] record_word_0;
    logic [31:0] last_hypothesis;
    logic [31:0] last_energy;
    logic [31:0] burst_count;
    logic [31:0] stray_count;
    logic        receiving;
    logic        busy;

    // Output stage
    logic [2:0]  record_index;
    logic        symbols_open;
    logic [6:0]  symbol_count;
    logic        source_valid;
    logic [31:0] source_data;
    logic        source_last;
    logic        source_accept;
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_last;
    logic        output_free;
    logic        packet_done;
    logic        packet_finished;

    // Events held for the register file
    logic        done_pending;
    logic        weak_pending;
    logic        parity_pending;
    logic        stray_pending;

    register_file #(
        .N_HYP (N_HYP)
    ) registers (
        .clk               (clk_lite),
        .rst_n             (lite_rst_n),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .parity_err        (parity_err),
        .done_event        (done_pending),
        .weak_event        (weak_pending),
        .parity_event      (parity_pending),
        .stray_event       (stray_pending),
        .last_hypothesis   (last_hypothesis),
        .last_doppler      (record_doppler),
        .last_rate         (record_rate),
        .last_energy       (last_energy),
        .burst_count       (burst_count),
        .stray_count       (stray_count),
        .receiving         (receiving),
        .busy              (busy),
        .enable            (lite_enable),
        .pre_code          (lite_pre_code),
        .spread_code       (lite_spread_code),
        .dead_zone         (lite_dead_zone),
        .prompt_limit      (lite_prompt_limit),
        .threshold         (lite_threshold),
        .inject_enable     (lite_inject_enable),
        .inject_target     (lite_inject_target),
        .inject_rail       (lite_inject_rail),
        .inject_carry      (lite_inject_carry),
        .inject_hypothesis (lite_inject_hypothesis)
    );

    // Input pin registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= s_axis_tvalid && s_axis_tready;
        end
    end

    always_ff @(posedge clk) begin
        if (s_axis_tready) begin
            input_data <= s_axis_tdata;
            input_user <= s_axis_tuser;
        end
    end

    // Receive sequencer
    assign burst_begins = receive_state == RECEIVE_IDLE && input_valid && input_user && lite_enable;
    assign burst_beat = receive_state == RECEIVE_BURST && input_valid;
    assign stray_beat = burst_beat && input_user;
    assign last_beat = burst_beat && beat_count == LAST_BEAT;
    assign last_beat_at_pins = receive_state == RECEIVE_BURST && (burst_beat ? beat_count == LAST_BEAT - 12'd1 : beat_count == LAST_BEAT);
    assign packet_finished = packet_done || process_state == PROCESS_IDLE;

    always_comb begin
        receive_state_next = receive_state;
        case (receive_state)
            RECEIVE_IDLE: begin
                if (burst_begins) begin
                    receive_state_next = RECEIVE_BURST;
                end
            end
            RECEIVE_BURST: begin
                if (last_beat) begin
                    receive_state_next = RECEIVE_WAIT;
                end
            end
            default: begin
                if (packet_finished) begin
                    receive_state_next = RECEIVE_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            receive_state <= RECEIVE_IDLE;
            beat_count <= 12'd0;
            preamble_passed <= 1'b0;
            stray_count <= 32'd0;
        end else begin
            receive_state <= receive_state_next;
            if (burst_begins) begin
                beat_count <= 12'd1;
                preamble_passed <= 1'b0;
            end else if (burst_beat) begin
                beat_count <= beat_count + 12'd1;
                if (beat_count == LAST_PREAMBLE_BEAT) begin
                    preamble_passed <= 1'b1;
                end
            end
            if (stray_beat) begin
                stray_count <= stray_count + 32'd1;
            end
        end
    end

    // Ready falls in the cycle after beat 3071 is taken at the pins, so no
    // beat of the next burst waits inside the block. The synchronized reset
    // clears it at once, one edge ahead of the domain, so that no beat is
    // taken at the edge at which the input stage is cleared.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= receive_state_next != RECEIVE_WAIT && !(s_axis_tvalid && s_axis_tready && last_beat_at_pins);
        end
    end

    // Beats to the buffer and the bank
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_start <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            burst_start <= burst_begins;
            beat_valid <= burst_begins || burst_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (burst_begins || burst_beat) begin
            beat_data <= input_data;
            beat_index <= burst_begins ? 12'd0 : beat_count;
        end
    end

    // Configuration copy at beat 0
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pre_code <= 64'd0;
            spread_code <= 16'd0;
            dead_zone <= 3'd2;
            prompt_limit <= 2'd2;
            threshold <= 31'd0;
            inject_enable <= 1'b0;
            inject_target <= 1'b0;
            inject_rail <= 1'b0;
            inject_carry <= 4'd0;
            inject_hypothesis <= 8'd0;
        end else if (burst_begins) begin
            pre_code <= lite_pre_code;
            spread_code <= lite_spread_code;
            dead_zone <= lite_dead_zone;
            prompt_limit <= lite_prompt_limit;
            threshold <= lite_threshold;
            inject_enable <= lite_inject_enable;
            inject_target <= lite_inject_target;
            inject_rail <= lite_inject_rail;
            inject_carry <= lite_inject_carry;
            inject_hypothesis <= lite_inject_hypothesis;
        end
    end

    // Processing sequencer
    // A done level still high from the previous run is ignored for two cycles
    // after each start, until the unit has seen the start and cleared it.
    assign estimator_starts = process_state == PROCESS_BANK && dumps_done && preamble_passed;
    assign estimator_finished = process_state == PROCESS_ESTIMATE && estimator_done && !estimator_start && !estimator_settle;
    assign redespreader_finished = redespreader_done && !redespreader_start && !redespreader_settle;

    always_comb begin
        process_state_next = process_state;
        case (process_state)
            PROCESS_IDLE: begin
                if (burst_begins) begin
                    process_state_next = PROCESS_BANK;
                end
            end
            PROCESS_BANK: begin
                if (estimator_starts) begin
                    process_state_next = PROCESS_ESTIMATE;
                end
            end
            PROCESS_ESTIMATE: begin
                if (estimator_finished) begin
                    process_state_next = PROCESS_OUTPUT;
                end
            end
            default: begin
                if (packet_done) begin
                    process_state_next = PROCESS_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            process_state <= PROCESS_IDLE;
            estimator_start <= 1'b0;
            estimator_settle <= 1'b0;
            redespreader_start <= 1'b0;
            redespreader_settle <= 1'b0;
        end else begin
            process_state <= process_state_next;
            estimator_start <= estimator_starts;
            estimator_settle <= estimator_start;
            redespreader_start <= estimator_finished;
            redespreader_settle <= redespreader_start;
        end
    end

    // Unit clock enables, held on through reset so that every unit sees it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_clock_enable <= 1'b1;
            estimator_clock_enable <= 1'b1;
            redespreader_clock_enable <= 1'b1;
            redespreader_running <= 1'b0;
            bank_clock_ran <= 1'b1;
        end else begin
            bank_clock_enable <= process_state_next == PROCESS_BANK || process_state_next == PROCESS_ESTIMATE;
            estimator_clock_enable <= process_state_next == PROCESS_ESTIMATE;
            // The re-despreader is clocked until its own done, not the packet's
            // end. A word that it read ahead can still wait for a late beat after
            // the last symbol has left, and a read stopped there would land in the
            // next run.
            redespreader_running <= estimator_finished || (redespreader_running && !redespreader_finished);
            redespreader_clock_enable <= estimator_finished || (redespreader_running && !redespreader_finished);
            bank_clock_ran <= bank_clock_enable;
        end
    end

    // Accumulator errors
    // A checker flag is counted only after a bank clock edge, because a flag
    // frozen by the stopped bank clock would otherwise repeat without end.
    assign error_seen = error_event && bank_clock_ran;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_error <= 1'b0;
        end else if (burst_begins) begin
            burst_error <= 1'b0;
        end else if (error_seen) begin
            burst_error <= 1'b1;
        end
    end

    // Record
    assign weak_burst = best_energy < threshold;
    assign record_word_0 = {burst_count[7:0], 2'b00, burst_error || error_seen, weak_burst, 4'd0, best_hypothesis, best_hypothesis - HALF_WINDOW};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_hypothesis <= 32'd0;
            record_doppler <= 32'd0;
            record_rate <= 32'd0;
            last_energy <= 32'd0;
        end else if (estimator_finished) begin
            last_hypothesis <= record_word_0;
            record_doppler <= doppler;
            record_rate <= rate;
            last_energy <= {1'b0, best_energy};
        end
    end

    assign code_offset = last_hypothesis[7:0];

    // Output source: four record words, then 128 symbols
    always_comb begin
        case (record_index)
            3'd0: source_data = last_hypothesis;
            3'd1: source_data = record_doppler;
            3'd2: source_data = record_rate;
            3'd3: source_data = last_energy;
            default: source_data = symbol_data;
        endcase
    end

    assign source_valid = process_state == PROCESS_OUTPUT && (!record_index[2] || (symbols_open && symbol_valid));
    assign source_last = record_index[2] && symbol_count == 7'd127;
    assign source_accept = source_valid && !skid_valid;
    assign symbol_ready = symbols_open && !skid_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_index <= 3'd4;
            symbols_open <= 1'b0;
            symbol_count <= 7'd0;
        end else if (estimator_finished) begin
            record_index <= 3'd0;
            symbols_open <= 1'b0;
            symbol_count <= 7'd0;
        end else if (source_accept) begin
            if (!record_index[2]) begin
                record_index <= record_index + 3'd1;
                if (record_index == 3'd3) begin
                    symbols_open <= 1'b1;
                end
            end else begin
                symbol_count <= symbol_count + 7'd1;
                if (source_last) begin
                    symbols_open <= 1'b0;
                end
            end
        end
    end

    // Output pin registers with one skid entry
    // symbol_ready comes from flops, so a word can arrive in the cycle the
    // receiver stalls, and it waits in the skid entry.
    assign output_free = !m_axis_tvalid || m_axis_tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            skid_valid <= 1'b0;
            packet_done <= 1'b0;
        end else begin
            packet_done <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
            if (output_free) begin
                if (skid_valid) begin
                    m_axis_tvalid <= 1'b1;
                    m_axis_tlast <= skid_last;
                    skid_valid <= 1'b0;
                end else begin
                    m_axis_tvalid <= source_accept;
                    m_axis_tlast <= source_accept && source_last;
                end
            end else if (source_accept) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            if (skid_valid) begin
                m_axis_tdata <= skid_data;
            end else if (source_accept) begin
                m_axis_tdata <= source_data;
            end
        end else if (source_accept) begin
            skid_data <= source_data;
            skid_last <= source_last;
        end
    end

    // Counters and status
    assign receiving = receive_state == RECEIVE_BURST;
    assign busy = receive_state != RECEIVE_IDLE || process_state != PROCESS_IDLE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_count <= 32'd0;
        end else if (packet_done) begin
            burst_count <= burst_count + 32'd1;
        end
    end

    // Events held until a clk edge at which clk_lite rises
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_pending <= 1'b0;
            weak_pending <= 1'b0;
            parity_pending <= 1'b0;
            stray_pending <= 1'b0;
        end else begin
            done_pending <= packet_done || (done_pending && !clk_lite_en);
            weak_pending <= (estimator_finished && weak_burst) || (weak_pending && !clk_lite_en);
            parity_pending <= error_seen || (parity_pending && !clk_lite_en);
            stray_pending <= stray_beat || (stray_pending && !clk_lite_en);
        end
    end

endmodule
