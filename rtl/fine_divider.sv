// Fine offset q of a spectral peak from its magnitude b and its neighbours a and c
//
// We form s = a + c, num = c - a and den = 2b - s, then the dividend
// 32 |num| + den by adding or subtracting 32 num, and find
// floor((32 |num| + den) / (2 den)) by restoring division from bit 4 down. The
// quotient never exceeds 16 because b is the maximum. Each operation takes three
// cycles, one to select the operands and one for each half of a 38-bit
// addition. The inputs must hold while the divider is busy.
module fine_divider (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              start,
    input  logic       [31:0] left,
    input  logic       [31:0] centre,
    input  logic       [31:0] right,
    output logic              done,
    output logic signed [5:0] fraction
);

    localparam logic [3:0] OUTER = 4'd0;
    localparam logic [3:0] NUMERATOR = 4'd1;
    localparam logic [3:0] DENOMINATOR = 4'd2;
    localparam logic [3:0] DIVIDEND = 4'd3;
    localparam logic [3:0] LAST_STEP = 4'd8;

    localparam logic [1:0] SELECT = 2'd0;
    localparam logic [1:0] LOW = 2'd1;
    localparam logic [1:0] HIGH = 2'd2;

    logic               busy;
    logic [3:0]         operation;
    logic [1:0]         stage;
    logic [2:0]         bit_index;

    logic [37:0]        select_a;
    logic [37:0]        select_b;
    logic               select_subtract;
    logic [37:0]        operand_a;
    logic [37:0]        addend;
    logic               carry_in;
    logic [19:0]        low_sum;
    logic [18:0]        low_part;
    logic               carry;
    logic [37:0]        sum;

    logic [37:0]        outer_sum;
    logic [37:0]        numerator;
    logic [37:0]        denominator;
    logic [37:0]        remainder;
    logic               negative;
    logic [4:0]         quotient;

    // Division steps 4 to 8 find quotient bits 4 to 0. The fifth bit gives q in
    // 32nds of a bin: in 16ths the rate's rounding alone could leave a whole
    // 2^-16, which is the specification's 20 degrees of payload phase.
    assign bit_index = 3'(LAST_STEP - operation);

    // operand selection
    always_comb begin
        select_a = remainder;
        select_b = denominator << (4'(bit_index) + 4'd1);
        select_subtract = 1'b1;
        case (operation)
            OUTER: begin
                select_a = 38'(left);
                select_b = 38'(right);
                select_subtract = 1'b0;
            end
            NUMERATOR: begin
                select_a = 38'(right);
                select_b = 38'(left);
            end
            DENOMINATOR: begin
                select_a = 38'(centre) << 1;
                select_b = outer_sum;
            end
            DIVIDEND: begin
                select_a = denominator;
                select_b = numerator << 5;
                select_subtract = negative;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (stage == SELECT) begin
            operand_a <= select_a;
            addend <= select_subtract ? ~select_b : select_b;
            carry_in <= select_subtract;
        end
    end

    // addition in two halves
    assign low_sum = 20'(operand_a[18:0]) + 20'(addend[18:0]) + 20'(carry_in);

    always_ff @(posedge clk) begin
        if (stage == LOW) begin
            low_part <= low_sum[18:0];
            carry <= low_sum[19];
        end
    end

    assign sum = {operand_a[37:19] + addend[37:19] + 19'(carry), low_part};

    // sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            operation <= OUTER;
            stage <= SELECT;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                operation <= OUTER;
                stage <= SELECT;
            end else if (busy) begin
                case (stage)
                    SELECT: begin
                        stage <= LOW;
                        // a flat peak (den = 0) gives q = 0
                        if (operation == DIVIDEND && denominator == '0) begin
                            busy <= 1'b0;
                            done <= 1'b1;
                        end
                    end
                    LOW: begin
                        stage <= HIGH;
                    end
                    default: begin
                        stage <= SELECT;
                        operation <= operation + 4'd1;
                        if (operation == LAST_STEP) begin
                            busy <= 1'b0;
                            done <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    // results
    always_ff @(posedge clk) begin
        if (start) begin
            quotient <= 5'd0;
        end else if (busy && stage == HIGH) begin
            case (operation)
                OUTER: begin
                    outer_sum <= sum;
                end
                NUMERATOR: begin
                    numerator <= sum;
                    negative <= sum[37];
                end
                DENOMINATOR: begin
                    denominator <= sum;
                end
                DIVIDEND: begin
                    remainder <= sum;
                end
                default: begin
                    if (!sum[37]) begin
                        remainder <= sum;
                        quotient[bit_index] <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign fraction = negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});

endmodule
