// Two-flop reset synchronizer, assertion and release both synchronous
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic stage_1;
    logic stage_2;

    always_ff @(posedge clk) begin
        stage_1 <= reset_n_in;
        stage_2 <= stage_1;
    end

    // Shift mode drives the reset straight from its pin
    assign reset_n_out = test_mode ? reset_n_in : stage_2;

endmodule
