// Second-order carrier phase of the payload, one sample per advance.
// On load it forms theta and phi at sample 2047 exactly, by shifts and adds,
// and from then on theta gains phi and phi gains the rate at every advance.
// The theta and phi adders form a loop of one cycle, which must not be
// pipelined.
module phase_accumulator (
    input  logic        clk,
    input  logic        load,
    input  logic [31:0] doppler,
    input  logic [31:0] rate,
    input  logic        advance,
    output logic [9:0]  phase_index
);

    logic [31:0] rate_held;
    logic [31:0] rate_half;
    logic [31:0] theta;
    logic [31:0] phi;

    // Start values at n' = 2047
    // theta = 2047 F + floor(R 2047^2 / 2). Since 2047^2 = 2^22 - 2^12 + 1 and
    // R (2^22 - 2^12) is even, the floor falls on R alone, which gives
    // theta = 2047 F + (2^21 - 2^11) R + floor(R / 2) and
    // phi = F + 2047 R + floor(R / 2).
    assign rate_half = {rate[31], rate[31:1]};

    always_ff @(posedge clk) begin
        if (load) begin
            rate_held <= rate;
        end
    end

    // Accumulator loop
    always_ff @(posedge clk) begin
        if (load) begin
            theta <= (doppler << 11) - doppler + (rate << 21) - (rate << 11) + rate_half;
            phi <= doppler + (rate << 11) - rate + rate_half;
        end else if (advance) begin
            theta <= theta + phi;
            phi <= phi + rate_held;
        end
    end

    // Nearest table entry
    assign phase_index = theta[31:22] + 10'(theta[21]);

endmodule
