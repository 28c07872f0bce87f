// Despreads the 128 payload symbols from the sample buffer after Doppler removal.
// Samples from 2047 + d* upward pass one per cycle through the phase
// accumulator and rotator into two correlator sets, which take even and odd
// symbols in turn so that samples shared by neighbouring symbols reach both.
// Each finished symbol goes to the output queue and to the early-late
// discriminator, whose move places the prompt of the symbol two later. When
// the queue is full no sample is issued, so the whole pipeline simply waits.
module redespreader (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              start,
    input  logic signed [7:0] code_offset,
    input  logic [31:0]       doppler,
    input  logic [31:0]       rate,
    input  logic [15:0]       spread_code,
    input  logic [2:0]        dead_zone,
    input  logic [1:0]        prompt_limit,
    output logic              read_valid,
    output logic [12:0]       read_address,
    input  logic              read_accept,
    input  logic              read_data_valid,
    input  logic [31:0]       read_data,
    output logic              symbol_valid,
    output logic [31:0]       symbol_data,
    input  logic              symbol_ready,
    output logic              done
);

    localparam int QUEUE_DEPTH = 4;

    logic        launch;
    logic [15:0] code;
    logic [2:0]  zone;
    logic [1:0]  limit;
    logic [12:0] first_sample;
    logic [12:0] second_first;
    logic [12:0] last_word;

    logic        streaming;
    logic        issue;
    logic [12:0] issue_index;
    logic [12:0] issue_limit;
    logic        reader_idle;
    logic        sample_valid;
    logic [15:0] sample;
    logic [9:0]  phase_index;

    logic               rotated_valid;
    logic signed [15:0] rotated_real;
    logic signed [15:0] rotated_imag;
    logic [12:0]        rotated_index;

    logic [1:0]         set_arm;
    logic [12:0]        set_first [2];
    logic [1:0]         set_finished;
    logic signed [18:0] early_real [2];
    logic signed [18:0] early_imag [2];
    logic signed [18:0] prompt_real [2];
    logic signed [18:0] prompt_imag [2];
    logic signed [18:0] late_real [2];
    logic signed [18:0] late_imag [2];

    logic        evaluate;
    logic        decision_set;
    logic        decided;
    logic        move_later;
    logic        move_earlier;
    logic [6:0]  decision_symbol;
    logic [12:0] next_base;
    logic signed [2:0] set_position [2];
    logic signed [3:0] moved_position;
    logic signed [2:0] new_position;
    logic        arming;
    logic        arming_set;
    logic        arming_last;
    logic [12:0] arming_first;

    logic [31:0] queue [QUEUE_DEPTH];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic        queue_full;
    logic        push;
    logic        pop;
    logic [31:0] push_data;
    logic [7:0]  symbols_pushed;

    // Run set-up
    always_ff @(posedge clk) begin
        if (start) begin
            code <= spread_code;
            zone <= dead_zone;
            limit <= prompt_limit;
            first_sample <= 13'd2047 + 13'(code_offset);
            second_first <= 13'd2079 + 13'(code_offset);
            last_word <= (13'd6143 + 13'(code_offset) + 13'(prompt_limit)) >> 1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            launch <= 1'b0;
        end else begin
            launch <= start;
        end
    end

    // Sample issue
    // Stopping only when the queue is full is enough. Symbols finish in order
    // and at least 26 samples apart, and a sample reaches the queue four cycles
    // after issue, so the one symbol that can be in flight always finds room.
    assign issue = streaming && sample_valid && !queue_full;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            streaming <= 1'b0;
        end else if (launch) begin
            streaming <= 1'b1;
        end else if (issue && issue_index == issue_limit) begin
            streaming <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            issue_index <= first_sample;
        end else if (issue) begin
            issue_index <= issue_index + 13'd1;
        end
    end

    // The bound covers the largest prompt until symbol 127 is placed.
    always_ff @(posedge clk) begin
        if (start) begin
            issue_limit <= 13'd6143 + 13'(code_offset) + 13'(prompt_limit);
        end else if (arming && arming_last) begin
            issue_limit <= arming_first + 13'd32;
        end
    end

    sample_reader reader (
        .clk             (clk),
        .rst_n           (rst_n),
        .launch          (launch),
        .first_sample    (first_sample),
        .last_word       (last_word),
        .stop            (!streaming),
        .read_valid      (read_valid),
        .read_address    (read_address),
        .read_accept     (read_accept),
        .read_data_valid (read_data_valid),
        .read_data       (read_data),
        .sample_valid    (sample_valid),
        .sample          (sample),
        .sample_taken    (issue),
        .idle            (reader_idle)
    );

    // Phase and rotation
    phase_accumulator accumulator (
        .clk         (clk),
        .load        (start),
        .doppler     (doppler),
        .rate        (rate),
        .advance     (issue),
        .phase_index (phase_index)
    );

    rotator sample_rotator (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (issue),
        .phase_index (phase_index),
        .in_real     (sample[7:0]),
        .in_imag     (sample[15:8]),
        .out_valid   (rotated_valid),
        .out_real    (rotated_real),
        .out_imag    (rotated_imag)
    );

    always_ff @(posedge clk) begin
        if (launch) begin
            rotated_index <= first_sample;
        end else if (rotated_valid) begin
            rotated_index <= rotated_index + 13'd1;
        end
    end

    // Correlator sets, even symbols in set 0
    assign set_arm[0] = launch || (arming && !arming_set);
    assign set_arm[1] = launch || (arming && arming_set);
    assign set_first[0] = launch ? first_sample : arming_first;
    assign set_first[1] = launch ? second_first : arming_first;

    for (genvar index = 0; index < 2; index++) begin : correlation
        correlator_set correlators (
            .clk          (clk),
            .rst_n        (rst_n),
            .clear        (start),
            .arm          (set_arm[index]),
            .arm_first    (set_first[index]),
            .spread_code  (code),
            .sample_valid (rotated_valid),
            .sample_index (rotated_index),
            .sample_real  (rotated_real),
            .sample_imag  (rotated_imag),
            .finished     (set_finished[index]),
            .early_real   (early_real[index]),
            .early_imag   (early_imag[index]),
            .prompt_real  (prompt_real[index]),
            .prompt_imag  (prompt_imag[index]),
            .late_real    (late_real[index]),
            .late_imag    (late_imag[index])
        );
    end

    // Early-late decision
    // The finished set keeps its sums until it is armed again, which happens
    // only after this decision, so the discriminator reads them in place.
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            evaluate <= 1'b0;
        end else begin
            evaluate <= set_finished[0] || set_finished[1];
        end
    end

    always_ff @(posedge clk) begin
        if (set_finished[0] || set_finished[1]) begin
            decision_set <= set_finished[1];
        end
    end

    timing_discriminator discriminator (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (start),
        .evaluate     (evaluate),
        .early_real   (early_real[decision_set][18:3]),
        .early_imag   (early_imag[decision_set][18:3]),
        .late_real    (late_real[decision_set][18:3]),
        .late_imag    (late_imag[decision_set][18:3]),
        .dead_zone    (zone),
        .decided      (decided),
        .move_later   (move_later),
        .move_earlier (move_earlier)
    );

    // Prompt of symbol m + 2
    // The move is added to the position of symbol m, which the same set used,
    // so even and odd symbols form two separate loops.
    assign moved_position = 4'(set_position[decision_symbol[0]]) + 4'(move_later) - 4'(move_earlier);

    always_comb begin
        if (moved_position > $signed({2'b00, limit})) begin
            new_position = $signed({1'b0, limit});
        end else if (moved_position < -$signed({2'b00, limit})) begin
            new_position = -$signed({1'b0, limit});
        end else begin
            new_position = moved_position[2:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            arming <= 1'b0;
        end else begin
            arming <= decided && decision_symbol < 7'd126;
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            decision_symbol <= 7'd0;
            next_base <= first_sample + 13'd64;
            set_position[0] <= 3'sd0;
            set_position[1] <= 3'sd0;
        end else if (decided) begin
            decision_symbol <= decision_symbol + 7'd1;
            next_base <= next_base + 13'd32;
            set_position[decision_symbol[0]] <= new_position;
            arming_set <= decision_symbol[0];
            arming_last <= decision_symbol == 7'd125;
            arming_first <= next_base + 13'(new_position);
        end
    end

    // Output queue
    assign push = set_finished[0] || set_finished[1];
    assign pop = symbol_valid && symbol_ready;
    assign queue_full = queue_count == 3'(QUEUE_DEPTH);

    always_comb begin
        if (set_finished[1]) begin
            push_data = {prompt_imag[1][18:3], prompt_real[1][18:3]};
        end else begin
            push_data = {prompt_imag[0][18:3], prompt_real[0][18:3]};
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_write] <= push_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
            symbols_pushed <= 8'd0;
        end else begin
            if (push) begin
                queue_write <= queue_write + 2'd1;
                symbols_pushed <= symbols_pushed + 8'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + 3'(push) - 3'(pop);
        end
    end

    assign symbol_valid = queue_count != 3'd0;
    assign symbol_data = queue[queue_read];

    // Completion
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            done <= 1'b0;
        end else if (symbols_pushed == 8'd128 && queue_count == 3'd0 && reader_idle) begin
            done <= 1'b1;
        end
    end

endmodule
