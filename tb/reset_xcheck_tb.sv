// Four-state check that no control output is unknown once both resets have acted
`timescale 1ns/1ps
module reset_xcheck_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        lite_rst_n = 1'b0;
    logic        clk_lite_en = 1'b0;
    logic [31:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tready = 1'b1;
    logic [11:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1'b1;
    logic [11:0] s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready = 1'b1;
    logic        irq;
    logic        parity_err;
    logic [7:0]  scan_out;

    despreader dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .lite_rst_n     (lite_rst_n),
        .clk_lite_en    (clk_lite_en),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .parity_err     (parity_err)
    );

    // Clocks
    always #6.6665 clk = ~clk;

    always @(posedge clk) begin
        clk_lite_en <= #1 ~clk_lite_en;
    end

    // Control outputs
    logic [11:0] control;
    assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                      s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_bresp[0], s_axil_rresp[0],
                      irq, parity_err};

    integer unknown = 0;
    integer reset_cycles = 8;

    initial begin
        // +skip_reset leaves the resets high from the start, to see the check fail
        if ($test$plusargs("skip_reset")) begin
            rst_n = 1'b1;
            lite_rst_n = 1'b1;
        end
        repeat (reset_cycles) @(posedge clk);
        rst_n <= #1 1'b1;
        lite_rst_n <= #1 1'b1;

        // Three cycles of synchronizer, then every control output must be known
        repeat (4) @(posedge clk);
        repeat (400) begin
            @(negedge clk);
            if ($isunknown(control)) begin
                if (unknown < 5)
                    $display("unknown control output at %0t ns: %b", $time, control);
                unknown = unknown + 1;
            end
        end
        if (unknown != 0) begin
            $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
            $fatal(1);
        end
        $display("XCHECK PASS");
        $finish;
    end

endmodule
