// Block scaling of the FFT input over a range pass and a shift pass
//
// In the range pass every component is made absolute and ORed into a mask, whose
// bit length is that of the largest magnitude. The shift that brings it below
// 2^10 (2^9 in the Doppler round) is registered and then applied to each
// component of the second pass, one cycle after it arrives.
module normalizer (
    input  logic               clk,
    input  logic               clear,
    input  logic               accumulate,
    input  logic               doppler_round,
    input  logic signed [26:0] value,
    output logic signed [15:0] scaled
);

    logic        [26:0] magnitude;
    logic               magnitude_valid;
    logic        [26:0] mask;
    logic        [4:0]  length;
    logic        [4:0]  limit;
    logic        [4:0]  shift;
    logic signed [26:0] shifted;

    // absolute values
    always_ff @(posedge clk) begin
        magnitude <= value[26] ? 27'(-value) : 27'(value);
        magnitude_valid <= accumulate;
    end

    // range mask
    always_ff @(posedge clk) begin
        if (clear) begin
            mask <= '0;
        end else if (magnitude_valid) begin
            mask <= mask | magnitude;
        end
    end

    // bit length and shift
    always_comb begin
        length = 5'd0;
        for (int i = 0; i < 27; i++) begin
            if (mask[i]) begin
                length = 5'(i + 1);
            end
        end
    end

    assign limit = doppler_round ? 5'd9 : 5'd10;

    always_ff @(posedge clk) begin
        shift <= (length > limit) ? length - limit : 5'd0;
    end

    // scaled component
    assign shifted = value >>> shift;

    always_ff @(posedge clk) begin
        scaled <= shifted[15:0];
    end

endmodule
