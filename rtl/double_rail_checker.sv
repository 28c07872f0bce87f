// Tree of two-rail checker cells built from kept kit cells
//
// The cells sit in a heap-ordered binary tree (node i has children 2i+1 and
// 2i+2, leaves last), so WIDTH pairs take WIDTH - 1 cells. Each cell passes its
// exclusive-or rail on as the true rail, so the output pair is complementary
// exactly when every input pair is, and pair[1] is then the parity of
// true_rail. The leaves are taken from the top input down, which gives the
// latest carries the shortest paths.
module double_rail_checker #(
    parameter int WIDTH = 13
) (
    input  logic [WIDTH-1:0] true_rail,
    input  logic [WIDTH-1:0] complement_rail,
    output logic [1:0]       pair
);

    localparam int NODES = 2 * WIDTH - 1;

    (* keep *) logic [NODES-1:0] node_true;
    (* keep *) logic [NODES-1:0] node_complement;

    // Leaves
    for (genvar i = 0; i < WIDTH; i++) begin : leaf
        assign node_true[WIDTH - 1 + i] = true_rail[WIDTH - 1 - i];
        assign node_complement[WIDTH - 1 + i] = complement_rail[WIDTH - 1 - i];
    end

    // Two-rail cells
    for (genvar i = 0; i < WIDTH - 1; i++) begin : two_rail
        (* keep *)
        sky130_fd_sc_hd__a22o_1 equal (
            .A1 (node_true[2 * i + 1]),
            .A2 (node_true[2 * i + 2]),
            .B1 (node_complement[2 * i + 1]),
            .B2 (node_complement[2 * i + 2]),
            .X  (node_complement[i])
        );

        (* keep *)
        sky130_fd_sc_hd__a22o_1 differ (
            .A1 (node_true[2 * i + 1]),
            .A2 (node_complement[2 * i + 2]),
            .B1 (node_complement[2 * i + 1]),
            .B2 (node_true[2 * i + 2]),
            .X  (node_true[i])
        );
    end

    assign pair[0] = node_complement[0];
    assign pair[1] = node_true[0];

endmodule
