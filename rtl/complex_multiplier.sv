// One component of x times conj(y) per cycle, shared by every estimator step
//
// A load cycle takes new operands and gives the real part a0 b0 + a1 b1. The
// cycle after it swaps a0 with a1 and negates b1, which gives the imaginary part
// xi yr - xr yi from the same operands. With x = y a load gives |x|^2. The two
// products are built from 8x8 byte products, reduced in carry-save form and
// added in two halves, so no carry runs further than 17 bits in one cycle. The
// result appears five cycles after the load cycle.
module complex_multiplier (
    input  logic               clk,
    input  logic               load,
    input  logic               round,
    input  logic signed [15:0] x_real,
    input  logic signed [15:0] x_imag,
    input  logic signed [15:0] y_real,
    input  logic signed [15:0] y_imag,
    output logic signed [32:0] result
);

    logic signed [15:0] a0;
    logic signed [15:0] a1;
    logic signed [15:0] b0;
    logic signed [15:0] b1;
    logic               round_operand;

    logic signed [15:0] high_high_0;
    logic signed [15:0] high_low_0;
    logic signed [15:0] low_high_0;
    logic        [15:0] low_low_0;
    logic signed [15:0] high_high_1;
    logic signed [15:0] high_low_1;
    logic signed [15:0] low_high_1;
    logic        [15:0] low_low_1;
    logic               round_product;

    logic [32:0] row [8];
    logic [32:0] level_1 [6];
    logic [32:0] level_2 [4];
    logic [32:0] level_3 [3];
    logic [32:0] sum_vector;
    logic [32:0] carry_vector;

    logic [17:0] low_half;
    logic [16:0] result_low;
    logic        result_carry;
    logic [15:0] sum_high;
    logic [15:0] carry_high;

    // operands
    // y_imag is never -32768 in a swapped product (twiddles and P values are smaller)
    always_ff @(posedge clk) begin
        if (load) begin
            a0 <= x_real;
            a1 <= x_imag;
            b0 <= y_real;
            b1 <= y_imag;
            round_operand <= round;
        end else begin
            a0 <= a1;
            a1 <= a0;
            b1 <= -b1;
        end
    end

    // byte products
    always_ff @(posedge clk) begin
        high_high_0 <= 16'($signed(a0[15:8]) * $signed(b0[15:8]));
        high_low_0 <= 16'($signed(a0[15:8]) * $signed({1'b0, b0[7:0]}));
        low_high_0 <= 16'($signed({1'b0, a0[7:0]}) * $signed(b0[15:8]));
        low_low_0 <= a0[7:0] * b0[7:0];
        high_high_1 <= 16'($signed(a1[15:8]) * $signed(b1[15:8]));
        high_low_1 <= 16'($signed(a1[15:8]) * $signed({1'b0, b1[7:0]}));
        low_high_1 <= 16'($signed({1'b0, a1[7:0]}) * $signed(b1[15:8]));
        low_low_1 <= a1[7:0] * b1[7:0];
        round_product <= round_operand;
    end

    // carry-save reduction, modulo 2^33
    // The rounding half of a 14-bit shift fills the empty low bits of one row.
    always_comb begin
        row[0] = (33'(high_high_0) << 16) | {19'd0, round_product, 13'd0};
        row[1] = 33'(high_low_0) << 8;
        row[2] = 33'(low_high_0) << 8;
        row[3] = {17'd0, low_low_0};
        row[4] = 33'(high_high_1) << 16;
        row[5] = 33'(high_low_1) << 8;
        row[6] = 33'(low_high_1) << 8;
        row[7] = {17'd0, low_low_1};

        level_1[0] = row[0] ^ row[1] ^ row[2];
        level_1[1] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
        level_1[2] = row[3] ^ row[4] ^ row[5];
        level_1[3] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
        level_1[4] = row[6];
        level_1[5] = row[7];

        level_2[0] = level_1[0] ^ level_1[1] ^ level_1[2];
        level_2[1] = ((level_1[0] & level_1[1]) | (level_1[0] & level_1[2]) | (level_1[1] & level_1[2])) << 1;
        level_2[2] = level_1[3] ^ level_1[4] ^ level_1[5];
        level_2[3] = ((level_1[3] & level_1[4]) | (level_1[3] & level_1[5]) | (level_1[4] & level_1[5])) << 1;

        level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
        level_3[1] = ((level_2[0] & level_2[1]) | (level_2[0] & level_2[2]) | (level_2[1] & level_2[2])) << 1;
        level_3[2] = level_2[3];
    end

    always_ff @(posedge clk) begin
        sum_vector <= level_3[0] ^ level_3[1] ^ level_3[2];
        carry_vector <= ((level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2])) << 1;
    end

    // low half
    assign low_half = 18'(sum_vector[16:0]) + 18'(carry_vector[16:0]);

    always_ff @(posedge clk) begin
        result_low <= low_half[16:0];
        result_carry <= low_half[17];
        sum_high <= sum_vector[32:17];
        carry_high <= carry_vector[32:17];
    end

    // high half
    always_ff @(posedge clk) begin
        result <= $signed({sum_high + carry_high + 16'(result_carry), result_low});
    end

endmodule
