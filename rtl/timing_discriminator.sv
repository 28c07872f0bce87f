// Early-late decision of one symbol with a dead zone.
// The four early and late components, already shifted right by 3, are squared
// one byte at a time through a single 16x9 multiplier, so the two energies take
// eight cycles and the move is ready twelve cycles after evaluate.
module timing_discriminator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               evaluate,
    input  logic signed [15:0] early_real,
    input  logic signed [15:0] early_imag,
    input  logic signed [15:0] late_real,
    input  logic signed [15:0] late_imag,
    input  logic [2:0]         dead_zone,
    output logic               decided,
    output logic               move_later,
    output logic               move_earlier
);

    logic               stepping;
    logic [2:0]         step;
    logic signed [15:0] operand;
    logic signed [8:0]  operand_byte;

    logic               product_valid;
    logic [2:0]         product_step;
    logic signed [24:0] product;
    logic [31:0]        term;

    logic               summed;
    logic [31:0]        sum;
    logic [31:0]        early_energy;

    logic               compared;
    logic [32:0]        total;
    logic [32:0]        margin;
    logic signed [34:0] later_excess;
    logic signed [34:0] earlier_excess;

    // Operand sequence, lower byte first
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            stepping <= 1'b0;
            step <= 3'd0;
        end else if (evaluate) begin
            stepping <= 1'b1;
            step <= 3'd0;
        end else if (stepping) begin
            step <= step + 3'd1;
            if (step == 3'd7) begin
                stepping <= 1'b0;
            end
        end
    end

    always_comb begin
        case (step[2:1])
            2'd0: operand = early_real;
            2'd1: operand = early_imag;
            2'd2: operand = late_real;
            default: operand = late_imag;
        endcase
    end

    assign operand_byte = step[0] ? $signed({operand[15], operand[15:8]}) : $signed({1'b0, operand[7:0]});

    // Partial squares
    always_ff @(posedge clk) begin
        product <= operand * operand_byte;
        product_step <= step;
    end

    assign term = product_step[0] ? {product[23:0], 8'd0} : 32'(product);

    // Energies, the late one left in sum
    always_ff @(posedge clk) begin
        if (product_valid) begin
            if (product_step[1:0] == 2'd0) begin
                sum <= term;
            end else begin
                sum <= sum + term;
            end
            if (product_step == 3'd4) begin
                early_energy <= sum;
            end
        end
    end

    // Dead zone
    // The energies hold until the next evaluate, so only the margin is registered.
    assign total = {1'b0, sum} + {1'b0, early_energy};

    always_ff @(posedge clk) begin
        margin <= total >> dead_zone;
    end

    assign later_excess = $signed({3'b000, sum}) - $signed({3'b000, early_energy}) - $signed({2'b00, margin});
    assign earlier_excess = $signed({3'b000, early_energy}) - $signed({3'b000, sum}) - $signed({2'b00, margin});

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            product_valid <= 1'b0;
            summed <= 1'b0;
            compared <= 1'b0;
            decided <= 1'b0;
            move_later <= 1'b0;
            move_earlier <= 1'b0;
        end else begin
            product_valid <= stepping;
            summed <= product_valid && product_step == 3'd7;
            compared <= summed;
            decided <= compared;
            move_later <= compared && later_excess > 35'sd0;
            move_earlier <= compared && earlier_excess > 35'sd0;
        end
    end

endmodule
