// Functional models of the kit cells that the RTL instantiates, for Verilator runs outside sign-off
module sky130_fd_sc_hd__a22o_1 (
    input  logic A1,
    input  logic A2,
    input  logic B1,
    input  logic B2,
    output logic X
);
    assign X = (A1 & A2) | (B1 & B2);
endmodule

module sky130_fd_sc_hd__inv_1 (
    input  logic A,
    output logic Y
);
    assign Y = ~A;
endmodule

module sky130_fd_sc_hd__maj3_1 (
    input  logic A,
    input  logic B,
    input  logic C,
    output logic X
);
    assign X = (A & B) | (A & C) | (B & C);
endmodule

// The latch is open while CLK is low, so an enable from a flip-flop of the
// same clock takes effect at the next rising edge
module sky130_fd_sc_hd__sdlclkp_4 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);
    logic open;

    always_latch
        if (!CLK)
            open = GATE | SCE;

    assign GCLK = CLK & open;
endmodule
