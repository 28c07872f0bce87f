// Latch-based clock gate with a test enable
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    sky130_fd_sc_hd__sdlclkp_4 gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clock)
    );

endmodule
