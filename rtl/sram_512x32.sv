// Port 0 of a 512x32 OpenRAM macro, read data registered at the pin edge
module sram_512x32 (
    input  logic        clk,
    input  logic        select,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] macro_read_data;

    // Port 1 is unused and held deselected
    sky130_sram_2kbyte_1rw1r_32x512_8 macro (
        .clk0   (clk),
        .csb0   (~select),
        .web0   (~write),
        .wmask0 (4'hf),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (macro_read_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    // The macro drives dout0 after the falling edge
    always_ff @(posedge clk) begin
        read_data <= macro_read_data;
    end

endmodule
