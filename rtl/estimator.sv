// Doppler rate and Doppler of a burst from the partial correlations of its strongest hypothesis
//
// The estimator runs two rounds. The rate round forms the lag-16 products of P[k]
// from K, scales them and runs a 256-point FFT over F0 and F1, and the peak
// search gives e_r. The Doppler round dechirps P[k] with e_r and repeats the
// scaling, FFT and search for e_f. Each step streams one word a cycle through a
// single complex multiplier, and read tags travel with the two-cycle memory
// reads so that every result finds its consumer.
module estimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [7:0]  best_hypothesis,
    output logic        k_read_valid,
    output logic [8:0]  k_read_address,
    input  logic [31:0] k_read_data,
    output logic        done,
    output logic [31:0] doppler,
    output logic [31:0] rate
);

    typedef enum logic [2:0] {
        IDLE,
        RANGE,
        LOAD,
        TRANSFORM,
        SEARCH,
        RESULT
    } phase_type;

    typedef enum logic [2:0] {
        NO_READ,
        EARLY_CORRELATION,
        LATE_CORRELATION,
        DECHIRP_CORRELATION,
        LOWER_INPUT,
        UPPER_INPUT,
        SPECTRUM_BIN
    } read_kind_type;

    // Each phase ends when its last write has reached the macro flops, or, after
    // a range pass, when the shift is ready for the first scaled product.
    localparam logic [8:0] LAG_RANGE_LAST = 9'd33;
    localparam logic [8:0] LAG_LOAD_LAST = 9'd41;
    localparam logic [8:0] DECHIRP_RANGE_LAST = 9'd65;
    localparam logic [8:0] DECHIRP_LOAD_LAST = 9'd72;
    localparam logic [8:0] PASS_LAST = 9'd264;
    localparam logic [8:0] SEARCH_READS = 9'd256;
    localparam logic [8:0] RESULT_LAST = 9'd2;

    // butterfly addresses of pass t, a 0 or 1 inserted at bit t of the butterfly index
    function automatic logic [7:0] upper_address(input logic [2:0] pass_index, input logic [6:0] butterfly);
        logic [7:0] below;
        below = (8'd1 << pass_index) - 8'd1;
        return (({1'b0, butterfly} & ~below) << 1) | ({1'b0, butterfly} & below);
    endfunction

    function automatic logic [7:0] lower_address(input logic [2:0] pass_index, input logic [6:0] butterfly);
        return upper_address(pass_index, butterfly) | (8'd1 << pass_index);
    endfunction

    function automatic logic [9:0] twiddle_index(input logic [2:0] pass_index, input logic [6:0] butterfly);
        logic [6:0] below;
        below = (7'd1 << pass_index) - 7'd1;
        return 10'(butterfly & below) << (4'd9 - 4'(pass_index));
    endfunction

    function automatic logic [7:0] reverse(input logic [4:0] k);
        return {k[0], k[1], k[2], k[3], k[4], 3'd0};
    endfunction

    phase_type          phase;
    logic               doppler_round;
    logic [8:0]         step;
    logic [2:0]         pass;
    logic [3:0]         hypothesis;
    logic [8:0]         range_last;
    logic [8:0]         load_last;

    logic               issue_k;
    logic [8:0]         issue_k_address;
    logic               issue_f;
    logic               issue_source;
    logic [7:0]         issue_f_address;
    read_kind_type      issue_kind;
    logic [7:0]         issue_index;
    logic               issue_zero;
    logic [6:0]         upper_butterfly;

    read_kind_type      read_kind_0;
    read_kind_type      read_kind_1;
    read_kind_type      read_kind_2;
    logic [7:0]         read_index_0;
    logic [7:0]         read_index_1;
    logic [7:0]         read_index_2;
    logic               read_zero_0;
    logic               read_zero_1;
    logic               read_zero_2;
    logic               read_source_0;
    logic               read_source_1;
    logic               read_source_2;
    logic               read_scale_0;
    logic               read_scale_1;
    logic               read_scale_2;

    logic               f0_select;
    logic               f0_write;
    logic [7:0]         f0_address;
    logic [31:0]        f0_read_data;
    logic               f1_select;
    logic               f1_write;
    logic [7:0]         f1_address;
    logic [31:0]        f1_read_data;
    logic [31:0]        fft_write_data;
    logic [31:0]        fft_read_word;
    logic [31:0]        upper_delayed;

    logic [9:0]         phase_index;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic [17:0]        theta;
    logic [17:0]        phi;
    logic [17:0]        phi_step;

    logic [31:0]        early_correlation;
    logic               multiplier_load;
    logic               multiplier_round;
    logic [31:0]        multiplier_x;
    logic [31:0]        multiplier_y;
    logic signed [32:0] product;

    logic               product_first [6];
    logic               product_second [6];
    logic               product_bin [5];
    logic               product_scale [6];
    logic               product_transform [5];
    logic [7:0]         product_index [6];

    logic signed [26:0] normalizer_value;
    logic signed [15:0] scaled;
    logic [15:0]        scaled_real;

    logic [31:0]        sum_word;
    logic [31:0]        difference_word;
    logic               lower_pending;
    logic [7:0]         lower_pending_address;

    logic               write_request;
    logic               write_target;
    logic [7:0]         write_address;
    logic [31:0]        write_word;

    logic               peak_done;
    logic signed [13:0] peak_estimate;
    logic signed [13:0] rate_estimate;
    logic signed [13:0] frequency_estimate;

    logic signed [17:0] rate_multiple;
    logic [31:0]        doppler_minuend;
    logic [31:0]        doppler_subtrahend;
    logic [16:0]        doppler_low;
    logic [15:0]        doppler_low_part;
    logic               doppler_carry;

    // sequencer
    assign range_last = doppler_round ? DECHIRP_RANGE_LAST : LAG_RANGE_LAST;
    assign load_last = doppler_round ? DECHIRP_LOAD_LAST : LAG_LOAD_LAST;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            step <= 9'd0;
            pass <= 3'd0;
            doppler_round <= 1'b0;
            hypothesis <= 4'd0;
        end else if (start) begin
            phase <= RANGE;
            step <= 9'd0;
            pass <= 3'd0;
            doppler_round <= 1'b0;
            hypothesis <= best_hypothesis[3:0];
        end else begin
            case (phase)
                RANGE: begin
                    step <= step + 9'd1;
                    if (step == range_last) begin
                        phase <= LOAD;
                        step <= 9'd0;
                    end
                end
                LOAD: begin
                    step <= step + 9'd1;
                    if (step == load_last) begin
                        phase <= TRANSFORM;
                        step <= 9'd0;
                        pass <= 3'd0;
                    end
                end
                TRANSFORM: begin
                    step <= step + 9'd1;
                    if (step == PASS_LAST) begin
                        step <= 9'd0;
                        pass <= pass + 3'd1;
                        if (pass == 3'd7) begin
                            phase <= SEARCH;
                        end
                    end
                end
                SEARCH: begin
                    if (step != SEARCH_READS) begin
                        step <= step + 9'd1;
                    end
                    if (peak_done) begin
                        step <= 9'd0;
                        if (doppler_round) begin
                            phase <= RESULT;
                        end else begin
                            phase <= RANGE;
                            doppler_round <= 1'b1;
                        end
                    end
                end
                RESULT: begin
                    step <= step + 9'd1;
                    if (step == RESULT_LAST) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // read issue
    // Pass t reads x[g+j+h] on even steps and x[g+j] five steps later, so
    // that u arrives one cycle before the imaginary part of w.
    assign upper_butterfly = 7'((step - 9'd5) >> 1);

    always_comb begin
        issue_k = 1'b0;
        issue_k_address = {hypothesis, 5'd0};
        issue_f = 1'b0;
        issue_source = 1'b0;
        issue_f_address = step[7:0];
        issue_kind = NO_READ;
        issue_index = 8'd0;
        case (phase)
            RANGE, LOAD: begin
                if (!doppler_round && step < 9'd32) begin
                    issue_k = 1'b1;
                    issue_k_address = {hypothesis, step[0], step[4:1]};
                    issue_kind = EARLY_CORRELATION;
                    if (step[0]) begin
                        issue_kind = LATE_CORRELATION;
                    end
                    issue_index = {4'd0, step[4:1]};
                end
                if (doppler_round && step < 9'd64 && !step[0]) begin
                    issue_k = 1'b1;
                    issue_k_address = {hypothesis, step[5:1]};
                    issue_kind = DECHIRP_CORRELATION;
                    issue_index = {3'd0, step[5:1]};
                end
            end
            TRANSFORM: begin
                issue_source = pass[0];
                if (step < 9'd256 && !step[0]) begin
                    issue_f = 1'b1;
                    issue_f_address = lower_address(pass, step[7:1]);
                    issue_kind = LOWER_INPUT;
                    issue_index = {1'b0, step[7:1]};
                end
                if (step[0] && step >= 9'd5 && step <= 9'd259) begin
                    issue_f = 1'b1;
                    issue_f_address = upper_address(pass, upper_butterfly);
                    issue_kind = UPPER_INPUT;
                    issue_index = {1'b0, upper_butterfly};
                end
            end
            SEARCH: begin
                if (step < SEARCH_READS) begin
                    issue_f = 1'b1;
                    issue_kind = SPECTRUM_BIN;
                    issue_index = step[7:0];
                end
            end
            default: begin
            end
        endcase
    end

    // F0 holds only the loaded words before pass 0, at multiples of 16 (rate) or
    // 8 (Doppler). Pass 0 takes every other word as zero without reading it, so
    // F0 is never cleared.
    assign issue_zero = (phase == TRANSFORM) && (pass == 3'd0)
        && (doppler_round ? (issue_f_address[2:0] != 3'd0) : (issue_f_address[3:0] != 4'd0));

    // K read port
    // The bank registers the request at the macro's pins, so the request
    // leaves here unregistered and its data arrives with the F reads' tags.
    assign k_read_valid = issue_k && !start && rst_n;
    assign k_read_address = issue_k_address;

    // read tags, aligned with the read data after two cycles
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            read_kind_0 <= NO_READ;
            read_kind_1 <= NO_READ;
            read_kind_2 <= NO_READ;
        end else begin
            read_kind_0 <= issue_kind;
            read_kind_1 <= read_kind_0;
            read_kind_2 <= read_kind_1;
        end
    end

    always_ff @(posedge clk) begin
        read_index_0 <= issue_index;
        read_index_1 <= read_index_0;
        read_index_2 <= read_index_1;
        read_zero_0 <= issue_zero;
        read_zero_1 <= read_zero_0;
        read_zero_2 <= read_zero_1;
        read_source_0 <= issue_source;
        read_source_1 <= read_source_0;
        read_source_2 <= read_source_1;
        read_scale_0 <= (phase == LOAD);
        read_scale_1 <= read_scale_0;
        read_scale_2 <= read_scale_1;
    end

    // rotation phases
    // theta counts 2^14, so theta_k = e_r k^2, and starts at 2^21 to round the table index
    assign phi_step = 18'(rate_estimate) << 1;

    always_ff @(posedge clk) begin
        if ((phase == RANGE || phase == LOAD) && step == 9'd0) begin
            theta <= 18'd128;
            phi <= 18'(rate_estimate);
        end else if (read_kind_0 == DECHIRP_CORRELATION) begin
            theta <= theta + phi;
            phi <= phi + phi_step;
        end
    end

    always_ff @(posedge clk) begin
        if (read_kind_0 == LOWER_INPUT) begin
            phase_index <= twiddle_index(pass, read_index_0[6:0]);
        end else if (read_kind_0 == DECHIRP_CORRELATION) begin
            phase_index <= theta[17:8];
        end
    end

    sincos_table rotation_table (
        .clk         (clk),
        .phase_index (phase_index),
        .cosine      (cosine),
        .sine        (sine)
    );

    // FFT memories
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            f0_select <= 1'b0;
            f0_write <= 1'b0;
            f1_select <= 1'b0;
            f1_write <= 1'b0;
        end else if (start) begin
            f0_select <= 1'b0;
            f0_write <= 1'b0;
            f1_select <= 1'b0;
            f1_write <= 1'b0;
        end else begin
            f0_select <= (issue_f && !issue_zero && !issue_source) || (write_request && !write_target);
            f0_write <= write_request && !write_target;
            f1_select <= (issue_f && !issue_zero && issue_source) || (write_request && write_target);
            f1_write <= write_request && write_target;
        end
    end

    always_ff @(posedge clk) begin
        f0_address <= (write_request && !write_target) ? write_address : issue_f_address;
        f1_address <= (write_request && write_target) ? write_address : issue_f_address;
        fft_write_data <= write_word;
    end

    sram_256x32 fft_memory_0 (
        .clk        (clk),
        .select     (f0_select),
        .write      (f0_write),
        .address    (f0_address),
        .write_data (fft_write_data),
        .read_data  (f0_read_data)
    );

    sram_256x32 fft_memory_1 (
        .clk        (clk),
        .select     (f1_select),
        .write      (f1_write),
        .address    (f1_address),
        .write_data (fft_write_data),
        .read_data  (f1_read_data)
    );

    assign fft_read_word = read_zero_2 ? 32'd0 : (read_source_2 ? f1_read_data : f0_read_data);

    always_ff @(posedge clk) begin
        upper_delayed <= fft_read_word;
    end

    // multiplier operands
    always_ff @(posedge clk) begin
        if (read_kind_2 == EARLY_CORRELATION) begin
            early_correlation <= k_read_data;
        end
    end

    always_comb begin
        multiplier_load = 1'b0;
        multiplier_round = 1'b0;
        multiplier_x = k_read_data;
        multiplier_y = {sine, cosine};
        case (read_kind_2)
            LATE_CORRELATION: begin
                multiplier_load = 1'b1;
                multiplier_y = early_correlation;
            end
            DECHIRP_CORRELATION: begin
                multiplier_load = 1'b1;
                multiplier_round = 1'b1;
            end
            LOWER_INPUT: begin
                multiplier_load = 1'b1;
                multiplier_round = 1'b1;
                multiplier_x = fft_read_word;
            end
            SPECTRUM_BIN: begin
                multiplier_load = 1'b1;
                multiplier_x = fft_read_word;
                multiplier_y = fft_read_word;
            end
            default: begin
            end
        endcase
    end

    complex_multiplier multiplier (
        .clk    (clk),
        .load   (multiplier_load),
        .round  (multiplier_round),
        .x_real (multiplier_x[15:0]),
        .x_imag (multiplier_x[31:16]),
        .y_real (multiplier_y[15:0]),
        .y_imag (multiplier_y[31:16]),
        .result (product)
    );

    // product tags
    // Stage 4 is aligned with the product and stage 5 with the scaled value.
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            for (int i = 0; i < 6; i++) begin
                product_first[i] <= 1'b0;
                product_second[i] <= 1'b0;
            end
            for (int i = 0; i < 5; i++) begin
                product_bin[i] <= 1'b0;
            end
        end else begin
            product_first[0] <= multiplier_load && (read_kind_2 != SPECTRUM_BIN);
            product_second[0] <= product_first[0];
            product_bin[0] <= (read_kind_2 == SPECTRUM_BIN);
            for (int i = 1; i < 6; i++) begin
                product_first[i] <= product_first[i - 1];
                product_second[i] <= product_second[i - 1];
            end
            for (int i = 1; i < 5; i++) begin
                product_bin[i] <= product_bin[i - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (multiplier_load) begin
            product_scale[0] <= read_scale_2;
            product_transform[0] <= (read_kind_2 == LOWER_INPUT);
            product_index[0] <= read_index_2;
        end
        for (int i = 1; i < 6; i++) begin
            product_scale[i] <= product_scale[i - 1];
            product_index[i] <= product_index[i - 1];
        end
        for (int i = 1; i < 5; i++) begin
            product_transform[i] <= product_transform[i - 1];
        end
    end

    // scaling of lag products and dechirped values
    assign normalizer_value = doppler_round ? 27'(product >>> 14) : product[26:0];

    normalizer scaler (
        .clk           (clk),
        .clear         (phase == RANGE && step == 9'd0),
        .accumulate    ((product_first[4] || product_second[4]) && !product_transform[4] && !product_scale[4]),
        .doppler_round (doppler_round),
        .value         (normalizer_value),
        .scaled        (scaled)
    );

    always_ff @(posedge clk) begin
        if (product_first[5]) begin
            scaled_real <= scaled;
        end
    end

    // butterfly
    fft_butterfly butterfly (
        .clk             (clk),
        .first           (product_first[4] && product_transform[4]),
        .product         (product[32:14]),
        .upper           (upper_delayed),
        .sum_word        (sum_word),
        .difference_word (difference_word)
    );

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            lower_pending <= 1'b0;
        end else begin
            lower_pending <= product_second[4] && product_transform[4];
        end
    end

    always_ff @(posedge clk) begin
        lower_pending_address <= lower_address(pass, product_index[4][6:0]);
    end

    // macro writes
    // The difference u - w is written one cycle after the sum u + w.
    always_comb begin
        write_request = 1'b0;
        write_target = !pass[0];
        write_address = lower_pending_address;
        write_word = difference_word;
        if (lower_pending) begin
            write_request = 1'b1;
        end else if (product_second[4] && product_transform[4]) begin
            write_request = 1'b1;
            write_address = upper_address(pass, product_index[4][6:0]);
            write_word = sum_word;
        end else if (product_second[5] && product_scale[5]) begin
            write_request = 1'b1;
            write_target = 1'b0;
            write_address = reverse(product_index[5][4:0]);
            write_word = {scaled, scaled_real};
        end
    end

    // peak search
    peak_search search (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (phase == SEARCH && step == 9'd0),
        .magnitude_valid (product_bin[4]),
        .magnitude       (product[31:0]),
        .done            (peak_done),
        .estimate        (peak_estimate)
    );

    always_ff @(posedge clk) begin
        if (phase == SEARCH && peak_done) begin
            if (doppler_round) begin
                frequency_estimate <= peak_estimate;
            end else begin
                rate_estimate <= peak_estimate;
            end
        end
    end

    // record values R_rec = 8 e_r and F_rec = 2^13 e_f - 248 e_r
    // The estimates count 32nds of a bin. The factor 248 = 31 x 8 refers the
    // Doppler from sample 31 back to the first chip. 31 e_r stays within 18
    // bits, since |e_r| <= 4,112. F_rec is added in two 16-bit halves.
    assign doppler_minuend = 32'(frequency_estimate) << 13;
    assign doppler_subtrahend = 32'(rate_multiple) << 3;
    assign doppler_low = {1'b0, doppler_minuend[15:0]} + {1'b0, ~doppler_subtrahend[15:0]} + 17'd1;

    always_ff @(posedge clk) begin
        if (phase == RESULT) begin
            rate_multiple <= (18'(rate_estimate) <<< 5) - 18'(rate_estimate);
            doppler_low_part <= doppler_low[15:0];
            doppler_carry <= doppler_low[16];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            doppler <= 32'd0;
            rate <= 32'd0;
        end else if (start) begin
            done <= 1'b0;
        end else if (phase == RESULT && step == RESULT_LAST) begin
            done <= 1'b1;
            doppler <= {doppler_minuend[31:16] + ~doppler_subtrahend[31:16] + 16'(doppler_carry), doppler_low_part};
            rate <= 32'(rate_estimate) << 3;
        end
    end

endmodule
