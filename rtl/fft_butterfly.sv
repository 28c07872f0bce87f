// Sum and difference of a radix-2 butterfly, saturated to 16 bits
module fft_butterfly (
    input  logic               clk,
    input  logic               first,
    input  logic signed [18:0] product,
    input  logic        [31:0] upper,
    output logic        [31:0] sum_word,
    output logic        [31:0] difference_word
);

    logic signed [18:0] product_real;
    logic signed [15:0] upper_real;
    logic signed [15:0] upper_imag;
    logic signed [19:0] sum_real;
    logic signed [19:0] sum_imag;
    logic signed [19:0] difference_real;
    logic signed [19:0] difference_imag;

    function automatic logic [15:0] saturate(input logic signed [19:0] value);
        if (value > 20'sd32767) begin
            return 16'h7fff;
        end
        if (value < -20'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // the real part of w comes one cycle ahead of the imaginary part
    always_ff @(posedge clk) begin
        if (first) begin
            product_real <= product;
        end
    end

    assign upper_real = upper[15:0];
    assign upper_imag = upper[31:16];

    assign sum_real = 20'(upper_real) + 20'(product_real);
    assign sum_imag = 20'(upper_imag) + 20'(product);
    assign difference_real = 20'(upper_real) - 20'(product_real);
    assign difference_imag = 20'(upper_imag) - 20'(product);

    assign sum_word = {saturate(sum_imag), saturate(sum_real)};

    always_ff @(posedge clk) begin
        difference_word <= {saturate(difference_imag), saturate(difference_real)};
    end

endmodule
