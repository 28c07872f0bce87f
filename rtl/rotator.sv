// Rotates one 8-bit sample per cycle by minus the table angle, with shift 8
// and rounding. The table, the four products and the two sums each take one
// registered stage, so a sample leaves three cycles after it enters.
module rotator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic [9:0]         phase_index,
    input  logic signed [7:0]  in_real,
    input  logic signed [7:0]  in_imag,
    output logic               out_valid,
    output logic signed [15:0] out_real,
    output logic signed [15:0] out_imag
);

    logic               table_valid;
    logic signed [7:0]  table_real;
    logic signed [7:0]  table_imag;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    logic               product_valid;
    logic signed [23:0] real_cosine;
    logic signed [23:0] imag_sine;
    logic signed [23:0] imag_cosine;
    logic signed [23:0] real_sine;

    logic signed [24:0] real_sum;
    logic signed [24:0] imag_sum;

    // Table
    sincos_table table_lookup (
        .clk         (clk),
        .phase_index (phase_index),
        .cosine      (cosine),
        .sine        (sine)
    );

    always_ff @(posedge clk) begin
        table_real <= in_real;
        table_imag <= in_imag;
    end

    // Products
    always_ff @(posedge clk) begin
        real_cosine <= table_real * cosine;
        imag_sine <= table_imag * sine;
        imag_cosine <= table_imag * cosine;
        real_sine <= table_real * sine;
    end

    // Sums with rounding
    assign real_sum = real_cosine + imag_sine + 25'sd128;
    assign imag_sum = imag_cosine - real_sine + 25'sd128;

    always_ff @(posedge clk) begin
        out_real <= real_sum[23:8];
        out_imag <= imag_sum[23:8];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
            product_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            table_valid <= in_valid;
            product_valid <= table_valid;
            out_valid <= product_valid;
        end
    end

endmodule
