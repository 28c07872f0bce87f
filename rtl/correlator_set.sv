// Early, prompt and late sums of one symbol over 33 consecutive samples.
// Once armed with the symbol's first sample, the set counts positions 0 to 32
// from that sample: odd positions are prompt chips, even ones feed the early
// chip above and the late chip below. After position 32 the sums hold until
// the set is armed again.
module correlator_set (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               arm,
    input  logic [12:0]        arm_first,
    input  logic [15:0]        spread_code,
    input  logic               sample_valid,
    input  logic [12:0]        sample_index,
    input  logic signed [15:0] sample_real,
    input  logic signed [15:0] sample_imag,
    output logic               finished,
    output logic signed [18:0] early_real,
    output logic signed [18:0] early_imag,
    output logic signed [18:0] prompt_real,
    output logic signed [18:0] prompt_imag,
    output logic signed [18:0] late_real,
    output logic signed [18:0] late_imag
);

    logic        armed;
    logic        active;
    logic [12:0] first;
    logic [5:0]  next_position;
    logic        opening;
    logic        counting;
    logic [5:0]  position;
    logic [3:0]  chip;
    logic        upper_negative;
    logic        lower_negative;
    logic        prompt_step;
    logic        early_step;
    logic        late_step;

    logic signed [18:0] wide_real;
    logic signed [18:0] wide_imag;
    logic signed [18:0] upper_base_real;
    logic signed [18:0] upper_base_imag;
    logic signed [18:0] lower_base_real;
    logic signed [18:0] lower_base_imag;
    logic signed [18:0] upper_real;
    logic signed [18:0] upper_imag;
    logic signed [18:0] lower_real;
    logic signed [18:0] lower_imag;

    // Position of the present sample
    assign opening = armed && !active && sample_valid && sample_index == first;
    assign counting = opening || (active && sample_valid);
    assign position = opening ? 6'd0 : next_position;
    assign chip = position[4:1];

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            armed <= 1'b0;
            active <= 1'b0;
            finished <= 1'b0;
        end else begin
            finished <= counting && position == 6'd32;
            if (arm) begin
                armed <= 1'b1;
            end else if (counting && position == 6'd32) begin
                armed <= 1'b0;
            end
            if (opening) begin
                active <= 1'b1;
            end else if (counting && position == 6'd32) begin
                active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (arm) begin
            first <= arm_first;
        end
    end

    always_ff @(posedge clk) begin
        if (counting) begin
            next_position <= position + 6'd1;
        end
    end

    // Arms and chip signs
    // At position 32 the chip field wraps to 0, so the late chip below it is 15.
    assign prompt_step = counting && position[0];
    assign early_step = counting && !position[0] && position != 6'd32;
    assign late_step = counting && !position[0] && position != 6'd0;
    assign upper_negative = spread_code[chip];
    assign lower_negative = spread_code[chip - 4'd1];

    // One adder per arm pair and component
    // Early and prompt never take the same sample, so they share the upper
    // adder. A chip of -1 adds the inverted sample with a carry in.
    assign wide_real = 19'(sample_real);
    assign wide_imag = 19'(sample_imag);
    assign upper_base_real = position[5:1] == 5'd0 ? 19'sd0 : position[0] ? prompt_real : early_real;
    assign upper_base_imag = position[5:1] == 5'd0 ? 19'sd0 : position[0] ? prompt_imag : early_imag;
    assign lower_base_real = position == 6'd2 ? 19'sd0 : late_real;
    assign lower_base_imag = position == 6'd2 ? 19'sd0 : late_imag;
    assign upper_real = upper_base_real + (wide_real ^ {19{upper_negative}}) + 19'(upper_negative);
    assign upper_imag = upper_base_imag + (wide_imag ^ {19{upper_negative}}) + 19'(upper_negative);
    assign lower_real = lower_base_real + (wide_real ^ {19{lower_negative}}) + 19'(lower_negative);
    assign lower_imag = lower_base_imag + (wide_imag ^ {19{lower_negative}}) + 19'(lower_negative);

    // Sums
    always_ff @(posedge clk) begin
        if (early_step) begin
            early_real <= upper_real;
            early_imag <= upper_imag;
        end
        if (prompt_step) begin
            prompt_real <= upper_real;
            prompt_imag <= upper_imag;
        end
        if (late_step) begin
            late_real <= lower_real;
            late_imag <= lower_imag;
        end
    end

endmodule
