// Despreader bank: N_HYP code-phase hypotheses over the preamble
//
// Hypotheses that share a chip offset form a group, whose add, first and dump
// flags come from the beat index and whose code chip comes from a rotating copy
// of the preamble code, and the beat then goes to every hypothesis from one
// broadcast register. Each finished sub-block waits in its hypothesis's dump
// register until the writer takes it to K, one per cycle, in the order in which
// they finish (sub-block, then hypothesis). Every written dump also passes the
// energy pipeline, which chooses the strongest hypothesis.
module despreader_bank #(
    parameter int N_HYP = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        burst_start,
    input  logic        beat_valid,
    input  logic [31:0] beat_data,
    input  logic [63:0] pre_code,
    input  logic        inject_enable,
    input  logic        inject_target,
    input  logic        inject_rail,
    input  logic [3:0]  inject_carry,
    input  logic [7:0]  inject_hypothesis,
    output logic        dumps_done,
    output logic [7:0]  best_hypothesis,
    output logic [30:0] best_energy,
    input  logic        k_read_valid,
    input  logic [8:0]  k_read_address,
    output logic [31:0] k_read_data,
    output logic        error_event
);

    localparam int HYPOTHESIS_BITS = $clog2(N_HYP);

    // Hypothesis h reads sample (d mod 2) of beat c + floor(d / 2) as chip c
    function automatic int chip_offset(int hypothesis);
        return (hypothesis - N_HYP / 2) >>> 1;
    endfunction

    localparam int OFFSET_FIRST = chip_offset(0);
    localparam int GROUPS = chip_offset(N_HYP - 1) - OFFSET_FIRST + 1;

    // Beat index
    logic [10:0] beat_count;
    logic [10:0] beat_index;

    assign beat_index = burst_start ? 11'd0 : beat_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 11'd0;
        end else if (beat_valid && beat_index != 11'h7ff) begin
            beat_count <= beat_index + 11'd1;
        end
    end

    // Input register
    logic              start_input;
    logic              valid_input;
    logic [31:0]       data_input;
    logic [GROUPS-1:0] add_input;
    logic [GROUPS-1:0] first_input;
    logic [GROUPS-1:0] dump_input;
    logic [GROUPS-1:0] silent_input;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_input <= 1'b0;
            valid_input <= 1'b0;
        end else begin
            start_input <= burst_start;
            valid_input <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_input <= beat_data;
    end

    // Group flags, one group for each chip offset. A group with a negative
    // offset misses the first chips, so it adds zeros through sub-block 0 and
    // dumps it as zero.
    for (genvar g = 0; g < GROUPS; g++) begin : group_flags
        localparam int OFFSET = OFFSET_FIRST + g;

        logic [12:0] chip;
        logic        in_preamble;

        assign chip = {2'b00, beat_index} - 13'(OFFSET);
        assign in_preamble = chip[12:10] == 3'd0;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                add_input[g] <= 1'b0;
                first_input[g] <= 1'b0;
                dump_input[g] <= 1'b0;
                silent_input[g] <= 1'b0;
            end else begin
                add_input[g] <= beat_valid & in_preamble;
                first_input[g] <= beat_valid & in_preamble & (burst_start | chip[4:0] == 5'd0);
                dump_input[g] <= beat_valid & in_preamble & (chip[4:0] == 5'd31);
                silent_input[g] <= (OFFSET < 0) && chip[9:5] == 5'd0;
            end
        end
    end

    // Preamble code, rotated so that bit i is chip (beat + i) mod 64. It is
    // read from pre_code one cycle after the burst start.
    logic [63:0] code_phase;
    logic [63:0] code_source;

    assign code_source = start_input ? pre_code : code_phase;

    always_ff @(posedge clk) begin
        if (valid_input) begin
            code_phase <= {code_source[0], code_source[63:1]};
        end
    end

    // Broadcast register
    logic              start_broadcast;
    logic [3:0][7:0]   sample;
    logic [3:0][8:0]   negated_sample;
    logic [3:0]        sample_parity;
    logic [3:0]        negated_parity;
    logic [GROUPS-1:0] group_add;
    logic [GROUPS-1:0] group_dump;
    logic [GROUPS-1:0] group_dumped;
    logic [GROUPS-1:0] group_checked;
    logic [N_HYP-1:0]  positive;
    logic [N_HYP-1:0]  negative;
    logic [N_HYP-1:0]  clear;

    // Components I0, Q0, I1, Q1, and their negations
    for (genvar i = 0; i < 4; i++) begin : component
        logic [7:0] value;
        logic [8:0] negated;

        assign value = data_input[8 * i +: 8];
        assign negated = -{value[7], value};

        always_ff @(posedge clk) begin
            sample[i] <= value;
            negated_sample[i] <= negated;
            sample_parity[i] <= ^value;
            negated_parity[i] <= ^negated[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_broadcast <= 1'b0;
            group_add <= '0;
            group_dump <= '0;
            group_dumped <= '0;
            group_checked <= '0;
        end else begin
            start_broadcast <= start_input;
            group_add <= add_input;
            group_dump <= dump_input;
            group_dumped <= group_dump;
            group_checked <= group_add;
        end
    end

    // Operand selects, one set for each hypothesis to keep the fan-out low
    for (genvar h = 0; h < N_HYP; h++) begin : operand_select
        localparam int GROUP = chip_offset(h) - OFFSET_FIRST;
        localparam int TAP = (64 - chip_offset(h)) % 64;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                positive[h] <= 1'b0;
                negative[h] <= 1'b0;
                clear[h] <= 1'b0;
            end else begin
                positive[h] <= add_input[GROUP] & ~silent_input[GROUP] & ~code_source[TAP];
                negative[h] <= add_input[GROUP] & ~silent_input[GROUP] & code_source[TAP];
                clear[h] <= first_input[GROUP];
            end
        end
    end

    // Error injection
    logic [13:1]      inject_mask;
    logic [1:0][13:1] carry_mask;
    logic [1:0]       parity_mask;

    for (genvar i = 1; i <= 13; i++) begin : injected_carry
        assign inject_mask[i] = inject_carry == 4'(i);
    end

    for (genvar r = 0; r < 2; r++) begin : injected_rail
        logic selected;

        assign selected = inject_enable & (inject_rail == 1'(r));
        assign carry_mask[r] = (selected & ~inject_target) ? inject_mask : 13'd0;
        assign parity_mask[r] = selected & inject_target;
    end

    // Hypotheses
    logic [N_HYP-1:0]            hypothesis_error;
    logic [N_HYP-1:0][1:0][13:0] dump;

    for (genvar h = 0; h < N_HYP; h++) begin : hypothesis
        localparam int GROUP = chip_offset(h) - OFFSET_FIRST;
        localparam int SAMPLE = (h - N_HYP / 2) & 1;

        hypothesis_correlator correlator (
            .clk            (clk),
            .sample         (sample[2 * SAMPLE +: 2]),
            .negated_sample (negated_sample[2 * SAMPLE +: 2]),
            .sample_parity  (sample_parity[2 * SAMPLE +: 2]),
            .negated_parity (negated_parity[2 * SAMPLE +: 2]),
            .positive       (positive[h]),
            .negative       (negative[h]),
            .add            (group_add[GROUP]),
            .clear          (clear[h]),
            .load_dump      (group_dumped[GROUP]),
            .pair_valid     (group_checked[GROUP]),
            .inject         (inject_hypothesis == 8'(h)),
            .carry_mask     (carry_mask),
            .parity_mask    (parity_mask),
            .dump           (dump[h]),
            .error          (hypothesis_error[h])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_event <= 1'b0;
        end else begin
            error_event <= |hypothesis_error;
        end
    end

    // Dump writer
    logic                       restart;
    logic [N_HYP-1:0]           pending;
    logic [HYPOTHESIS_BITS-1:0] write_hypothesis;
    logic [4:0]                 write_block;
    logic                       write_now;

    // The previous burst's dumps can still be in flight for two cycles after the start
    assign restart = burst_start | start_input | start_broadcast;
    assign write_now = pending[write_hypothesis] & ~restart;

    for (genvar h = 0; h < N_HYP; h++) begin : pending_dump
        localparam int GROUP = chip_offset(h) - OFFSET_FIRST;

        always_ff @(posedge clk) begin
            if (!rst_n || restart) begin
                pending[h] <= 1'b0;
            end else if (group_dumped[GROUP]) begin
                pending[h] <= 1'b1;
            end else if (write_now && write_hypothesis == HYPOTHESIS_BITS'(h)) begin
                pending[h] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            write_hypothesis <= '0;
            write_block <= 5'd0;
        end else if (write_now) begin
            if (write_hypothesis == HYPOTHESIS_BITS'(N_HYP - 1)) begin
                write_hypothesis <= '0;
                write_block <= write_block + 5'd1;
            end else begin
                write_hypothesis <= write_hypothesis + 1'b1;
            end
        end
    end

    // Macro K, every input from a flip-flop
    logic        memory_select;
    logic        memory_write;
    logic [8:0]  memory_address;
    logic [13:0] memory_i;
    logic [13:0] memory_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            memory_select <= 1'b0;
            memory_write <= 1'b0;
        end else begin
            memory_select <= write_now | k_read_valid;
            memory_write <= write_now;
        end
    end

    always_ff @(posedge clk) begin
        memory_address <= write_now ? 9'({write_hypothesis, write_block}) : k_read_address;
        memory_i <= dump[write_hypothesis][0];
        memory_q <= dump[write_hypothesis][1];
    end

    sram_512x32 k_memory (
        .clk        (clk),
        .select     (memory_select),
        .write      (memory_write),
        .address    (memory_address),
        .write_data ({{2{memory_q[13]}}, memory_q, {2{memory_i[13]}}, memory_i}),
        .read_data  (k_read_data)
    );

    // Energies of the written dumps
    energy_search #(
        .N_HYP (N_HYP)
    ) energy (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (restart),
        .valid           (memory_write),
        .hypothesis      (memory_address[5 +: HYPOTHESIS_BITS]),
        .block           (memory_address[4:0]),
        .correlation_i   (memory_i),
        .correlation_q   (memory_q),
        .done            (dumps_done),
        .best_hypothesis (best_hypothesis),
        .best_energy     (best_energy)
    );

endmodule
