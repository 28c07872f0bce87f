// Shift mode of the stitched netlist: drives every scan input and records every scan output
`timescale 1ns/1ps
module scan_shift_tb;

    logic       clk = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;
    logic [7:0] pattern [0:65535];
    string      pattern_file;
    string      trace_file;
    int         cycles;
    int         trace;

    despreader dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .lite_rst_n     (1'b1),
        .clk_lite_en    (1'b0),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_axis_tdata   (32'd0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tuser   (1'b0),
        .s_axis_tready  (),
        .m_axis_tdata   (),
        .m_axis_tvalid  (),
        .m_axis_tlast   (),
        .m_axis_tready  (1'b0),
        .s_axil_awaddr  (12'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (12'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .irq            (),
        .parity_err     ()
    );

    // scan_clk, 40 ns
    always #20 clk = ~clk;

    // The chains shift on the rising edge, so the inputs change and the
    // outputs are read at the falling edge
    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "needs +patterns=FILE +trace=FILE +cycles=N");
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        trace = $fopen(trace_file, "w");
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            $fdisplay(trace, "%b", scan_out);
            scan_in = pattern[cycle];
        end
        $fclose(trace);
        $finish;
    end

endmodule
