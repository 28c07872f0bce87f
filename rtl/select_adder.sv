// Carry-select adder, so that wide sums in the energy pipeline close timing
module select_adder #(
    parameter int WIDTH = 31,
    parameter int SECTION = 8
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    localparam int SECTIONS = (WIDTH + SECTION - 1) / SECTION;

    logic [SECTIONS:0] carry;

    assign carry[0] = 1'b0;

    // Each section adds with both carries in and the lower section picks one
    for (genvar s = 0; s < SECTIONS; s++) begin : section
        localparam int LOW = s * SECTION;
        localparam int SIZE = (WIDTH - LOW < SECTION) ? WIDTH - LOW : SECTION;

        logic [SIZE:0] without_carry;
        logic [SIZE:0] with_carry;

        assign without_carry = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]};
        assign with_carry = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + {{SIZE{1'b0}}, 1'b1};
        assign sum[LOW +: SIZE] = carry[s] ? with_carry[SIZE-1:0] : without_carry[SIZE-1:0];
        assign carry[s + 1] = carry[s] ? with_carry[SIZE] : without_carry[SIZE];
    end

endmodule
