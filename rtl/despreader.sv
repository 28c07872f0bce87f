// Burst despreader with polynomial-phase Doppler estimation
module despreader #(
    parameter int N_HYP = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lite_rst_n,
    input  logic        clk_lite_en,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tuser,
    output logic        s_axis_tready,

    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic        irq,
    output logic        parity_err
);

    // Clocks and resets
    logic clk_lite;
    logic main_reset_n;
    logic lite_reset_n;
    logic bank_clock;
    logic estimator_clock;
    logic redespreader_clock;
    logic bank_clock_enable;
    logic estimator_clock_enable;
    logic redespreader_clock_enable;

    // Beats
    logic        burst_start;
    logic        beat_valid;
    logic [11:0] beat_index;
    logic [31:0] beat_data;

    // Bank
    logic [63:0] pre_code;
    logic        inject_enable;
    logic        inject_target;
    logic        inject_rail;
    logic [3:0]  inject_carry;
    logic [7:0]  inject_hypothesis;
    logic        dumps_done;
    logic [7:0]  best_hypothesis;
    logic [30:0] best_energy;
    logic        error_event;
    logic        k_read_valid;
    logic [8:0]  k_read_address;
    logic [31:0] k_read_data;

    // Estimator
    logic        estimator_start;
    logic        estimator_done;
    logic [31:0] doppler;
    logic [31:0] rate;

    // Re-despreader
    logic              redespreader_start;
    logic signed [7:0] code_offset;
    logic [31:0]       record_doppler;
    logic [31:0]       record_rate;
    logic [15:0]       spread_code;
    logic [2:0]        dead_zone;
    logic [1:0]        prompt_limit;
    logic              buffer_read_valid;
    logic [12:0]       buffer_read_address;
    logic              buffer_read_accept;
    logic              buffer_read_data_valid;
    logic [31:0]       buffer_read_data;
    logic              symbol_valid;
    logic [31:0]       symbol_data;
    logic              symbol_ready;
    logic              redespreader_done;

    // Chains are stitched in the flow
    assign scan_out = 8'd0;

    reset_sync main_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (main_reset_n)
    );

    // clk_lite_en goes to the latch unregistered, so clk_lite keeps the fabric clock's phase
    clock_gate lite_clock_gate (
        .clk         (clk),
        .enable      (clk_lite_en),
        .test_enable (scan_en),
        .gated_clock (clk_lite)
    );

    reset_sync lite_reset_sync (
        .clk         (clk_lite),
        .reset_n_in  (lite_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (lite_reset_n)
    );

    clock_gate bank_clock_gate (
        .clk         (clk),
        .enable      (bank_clock_enable),
        .test_enable (scan_en),
        .gated_clock (bank_clock)
    );

    clock_gate estimator_clock_gate (
        .clk         (clk),
        .enable      (estimator_clock_enable),
        .test_enable (scan_en),
        .gated_clock (estimator_clock)
    );

    clock_gate redespreader_clock_gate (
        .clk         (clk),
        .enable      (redespreader_clock_enable),
        .test_enable (scan_en),
        .gated_clock (redespreader_clock)
    );

    control #(
        .N_HYP (N_HYP)
    ) control (
        .clk                       (clk),
        .rst_n                     (main_reset_n),
        .clk_lite                  (clk_lite),
        .lite_rst_n                (lite_reset_n),
        .clk_lite_en               (clk_lite_en),
        .s_axil_awaddr             (s_axil_awaddr),
        .s_axil_awvalid            (s_axil_awvalid),
        .s_axil_awready            (s_axil_awready),
        .s_axil_wdata              (s_axil_wdata),
        .s_axil_wstrb              (s_axil_wstrb),
        .s_axil_wvalid             (s_axil_wvalid),
        .s_axil_wready             (s_axil_wready),
        .s_axil_bresp              (s_axil_bresp),
        .s_axil_bvalid             (s_axil_bvalid),
        .s_axil_bready             (s_axil_bready),
        .s_axil_araddr             (s_axil_araddr),
        .s_axil_arvalid            (s_axil_arvalid),
        .s_axil_arready            (s_axil_arready),
        .s_axil_rdata              (s_axil_rdata),
        .s_axil_rresp              (s_axil_rresp),
        .s_axil_rvalid             (s_axil_rvalid),
        .s_axil_rready             (s_axil_rready),
        .irq                       (irq),
        .parity_err                (parity_err),
        .s_axis_tdata              (s_axis_tdata),
        .s_axis_tvalid             (s_axis_tvalid),
        .s_axis_tuser              (s_axis_tuser),
        .s_axis_tready             (s_axis_tready),
        .m_axis_tdata              (m_axis_tdata),
        .m_axis_tvalid             (m_axis_tvalid),
        .m_axis_tlast              (m_axis_tlast),
        .m_axis_tready             (m_axis_tready),
        .burst_start               (burst_start),
        .beat_valid                (beat_valid),
        .beat_index                (beat_index),
        .beat_data                 (beat_data),
        .pre_code                  (pre_code),
        .inject_enable             (inject_enable),
        .inject_target             (inject_target),
        .inject_rail               (inject_rail),
        .inject_carry              (inject_carry),
        .inject_hypothesis         (inject_hypothesis),
        .dumps_done                (dumps_done),
        .best_hypothesis           (best_hypothesis),
        .best_energy               (best_energy),
        .error_event               (error_event),
        .estimator_start           (estimator_start),
        .estimator_done            (estimator_done),
        .doppler                   (doppler),
        .rate                      (rate),
        .redespreader_start        (redespreader_start),
        .code_offset               (code_offset),
        .record_doppler            (record_doppler),
        .record_rate               (record_rate),
        .spread_code               (spread_code),
        .dead_zone                 (dead_zone),
        .prompt_limit              (prompt_limit),
        .symbol_valid              (symbol_valid),
        .symbol_data               (symbol_data),
        .symbol_ready              (symbol_ready),
        .redespreader_done         (redespreader_done),
        .bank_clock_enable         (bank_clock_enable),
        .estimator_clock_enable    (estimator_clock_enable),
        .redespreader_clock_enable (redespreader_clock_enable)
    );

    sample_buffer sample_buffer (
        .clk             (clk),
        .rst_n           (main_reset_n),
        .burst_start     (burst_start),
        .write_valid     (beat_valid),
        .write_address   (beat_index),
        .write_data      (beat_data),
        .read_valid      (buffer_read_valid),
        .read_address    (buffer_read_address),
        .read_accept     (buffer_read_accept),
        .read_data_valid (buffer_read_data_valid),
        .read_data       (buffer_read_data)
    );

    despreader_bank #(
        .N_HYP (N_HYP)
    ) despreader_bank (
        .clk               (bank_clock),
        .rst_n             (main_reset_n),
        .burst_start       (burst_start),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .pre_code          (pre_code),
        .inject_enable     (inject_enable),
        .inject_target     (inject_target),
        .inject_rail       (inject_rail),
        .inject_carry      (inject_carry),
        .inject_hypothesis (inject_hypothesis),
        .dumps_done        (dumps_done),
        .best_hypothesis   (best_hypothesis),
        .best_energy       (best_energy),
        .k_read_valid      (k_read_valid),
        .k_read_address    (k_read_address),
        .k_read_data       (k_read_data),
        .error_event       (error_event)
    );

    estimator estimator (
        .clk             (estimator_clock),
        .rst_n           (main_reset_n),
        .start           (estimator_start),
        .best_hypothesis (best_hypothesis),
        .k_read_valid    (k_read_valid),
        .k_read_address  (k_read_address),
        .k_read_data     (k_read_data),
        .done            (estimator_done),
        .doppler         (doppler),
        .rate            (rate)
    );

    redespreader redespreader (
        .clk             (redespreader_clock),
        .rst_n           (main_reset_n),
        .start           (redespreader_start),
        .code_offset     (code_offset),
        .doppler         (record_doppler),
        .rate            (record_rate),
        .spread_code     (spread_code),
        .dead_zone       (dead_zone),
        .prompt_limit    (prompt_limit),
        .read_valid      (buffer_read_valid),
        .read_address    (buffer_read_address),
        .read_accept     (buffer_read_accept),
        .read_data_valid (buffer_read_data_valid),
        .read_data       (buffer_read_data),
        .symbol_valid    (symbol_valid),
        .symbol_data     (symbol_data),
        .symbol_ready    (symbol_ready),
        .done            (redespreader_done)
    );

endmodule
