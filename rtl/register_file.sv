// AXI4-Lite slave and configuration registers on clk_lite.
// Ready rises at the first edge that sees the valids, and the transfer
// completes at the next edge, if the valids are still high, with the address
// and data that the pin registers took at the first one. The response is held
// from then until it is accepted.
// Events and the clk-domain registers come from flops that change only at clk
// edges, so every path into this domain is a single clk cycle.
module register_file #(
    parameter int N_HYP = 16
) (
    input  logic        clk,
    input  logic        rst_n,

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
    output logic        parity_err,

    input  logic        done_event,
    input  logic        weak_event,
    input  logic        parity_event,
    input  logic        stray_event,

    input  logic [31:0] last_hypothesis,
    input  logic [31:0] last_doppler,
    input  logic [31:0] last_rate,
    input  logic [31:0] last_energy,
    input  logic [31:0] burst_count,
    input  logic [31:0] stray_count,
    input  logic        receiving,
    input  logic        busy,

    output logic        enable,
    output logic [63:0] pre_code,
    output logic [15:0] spread_code,
    output logic [2:0]  dead_zone,
    output logic [1:0]  prompt_limit,
    output logic [30:0] threshold,
    output logic        inject_enable,
    output logic        inject_target,
    output logic        inject_rail,
    output logic [3:0]  inject_carry,
    output logic [7:0]  inject_hypothesis
);

    // Word offsets
    localparam logic [9:0] ID_WORD              = 10'h000;
    localparam logic [9:0] CTRL_WORD            = 10'h001;
    localparam logic [9:0] PRE_CODE0_WORD       = 10'h002;
    localparam logic [9:0] PRE_CODE1_WORD       = 10'h003;
    localparam logic [9:0] SPREAD_CODE_WORD     = 10'h004;
    localparam logic [9:0] TRACK_WORD           = 10'h005;
    localparam logic [9:0] THRESHOLD_WORD       = 10'h006;
    localparam logic [9:0] IRQ_ENABLE_WORD      = 10'h008;
    localparam logic [9:0] IRQ_STATUS_WORD      = 10'h009;
    localparam logic [9:0] ERROR_WORD           = 10'h00a;
    localparam logic [9:0] INJECT_WORD          = 10'h00b;
    localparam logic [9:0] LAST_HYPOTHESIS_WORD = 10'h00c;
    localparam logic [9:0] LAST_DOPPLER_WORD    = 10'h00d;
    localparam logic [9:0] LAST_RATE_WORD       = 10'h00e;
    localparam logic [9:0] LAST_ENERGY_WORD     = 10'h00f;
    localparam logic [9:0] BURST_COUNT_WORD     = 10'h010;
    localparam logic [9:0] STRAY_COUNT_WORD     = 10'h011;
    localparam logic [9:0] STATUS_WORD          = 10'h012;

    localparam logic [7:0] HYPOTHESIS_COUNT = 8'(N_HYP);

    logic [9:0]  write_word;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [9:0]  read_word;
    logic        write_ready;
    logic        read_ready;
    logic        write_taken;
    logic        read_taken;

    logic [3:0]  irq_enable;
    logic [3:0]  irq_status;
    logic        error_flag;

    logic [3:0]  irq_status_clear;
    logic        error_clear;
    logic [3:0]  irq_status_next;
    logic [3:0]  irq_enable_next;
    logic        error_next;
    logic [31:0] read_value;

    // Address and data pin registers
    always_ff @(posedge clk) begin
        write_word <= s_axil_awaddr[11:2];
        write_data <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
        read_word <= s_axil_araddr[11:2];
    end

    // The synchronized reset clears the readies at once, one edge ahead of
    // the domain. A transfer is taken only where the valids are still high
    // at the ready's edge, since a master in reset drops its valids at once.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= s_axil_awvalid && s_axil_wvalid && !write_ready && !s_axil_bvalid;
            read_ready <= s_axil_arvalid && !read_ready && !s_axil_rvalid;
        end
    end

    assign write_taken = write_ready && s_axil_awvalid && s_axil_wvalid;
    assign read_taken = read_ready && s_axil_arvalid;

    // Write channel handshake
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_axil_bvalid <= 1'b0;
        end else begin
            if (write_taken) begin
                s_axil_bvalid <= 1'b1;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
        end
    end

    assign s_axil_awready = write_ready;
    assign s_axil_wready = write_ready;
    assign s_axil_bresp = 2'b00;

    // Read channel handshake
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rdata <= 32'd0;
        end else begin
            if (read_taken) begin
                s_axil_rvalid <= 1'b1;
                s_axil_rdata <= read_value;
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

    assign s_axil_arready = read_ready;
    assign s_axil_rresp = 2'b00;

    // Set wins over a clear in the same cycle
    assign irq_status_clear = (write_taken && write_word == IRQ_STATUS_WORD && write_strobe[0]) ? write_data[3:0] : 4'd0;
    assign error_clear = write_taken && write_word == ERROR_WORD && write_strobe[0] && write_data[0];
    assign irq_status_next = (irq_status & ~irq_status_clear) | {stray_event, parity_event, weak_event, done_event};
    assign error_next = (error_flag && !error_clear) || parity_event;
    assign irq_enable_next = (write_taken && write_word == IRQ_ENABLE_WORD && write_strobe[0]) ? write_data[3:0] : irq_enable;

    // Configuration registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            pre_code <= 64'd0;
            spread_code <= 16'd0;
            dead_zone <= 3'd2;
            prompt_limit <= 2'd2;
            threshold <= 31'd0;
            inject_enable <= 1'b0;
            inject_target <= 1'b0;
            inject_rail <= 1'b0;
            inject_carry <= 4'd0;
            inject_hypothesis <= 8'd0;
        end else if (write_taken) begin
            case (write_word)
                CTRL_WORD: begin
                    if (write_strobe[0]) begin
                        enable <= write_data[0];
                    end
                end
                PRE_CODE0_WORD: begin
                    for (int i = 0; i < 4; i++) begin
                        if (write_strobe[i]) begin
                            pre_code[8 * i +: 8] <= write_data[8 * i +: 8];
                        end
                    end
                end
                PRE_CODE1_WORD: begin
                    for (int i = 0; i < 4; i++) begin
                        if (write_strobe[i]) begin
                            pre_code[32 + 8 * i +: 8] <= write_data[8 * i +: 8];
                        end
                    end
                end
                SPREAD_CODE_WORD: begin
                    for (int i = 0; i < 2; i++) begin
                        if (write_strobe[i]) begin
                            spread_code[8 * i +: 8] <= write_data[8 * i +: 8];
                        end
                    end
                end
                TRACK_WORD: begin
                    if (write_strobe[0]) begin
                        dead_zone <= write_data[2:0];
                        prompt_limit <= write_data[5:4];
                    end
                end
                THRESHOLD_WORD: begin
                    for (int i = 0; i < 3; i++) begin
                        if (write_strobe[i]) begin
                            threshold[8 * i +: 8] <= write_data[8 * i +: 8];
                        end
                    end
                    if (write_strobe[3]) begin
                        threshold[30:24] <= write_data[30:24];
                    end
                end
                INJECT_WORD: begin
                    if (write_strobe[0]) begin
                        inject_enable <= write_data[0];
                        inject_target <= write_data[1];
                        inject_rail <= write_data[2];
                        inject_carry <= write_data[7:4];
                    end
                    if (write_strobe[1]) begin
                        inject_hypothesis <= write_data[15:8];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Interrupt, error and their outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_enable <= 4'd0;
            irq_status <= 4'd0;
            error_flag <= 1'b0;
            irq <= 1'b0;
        end else begin
            irq_enable <= irq_enable_next;
            irq_status <= irq_status_next;
            error_flag <= error_next;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    assign parity_err = error_flag;

    // Read data
    always_comb begin
        case (read_word)
            ID_WORD: read_value = {24'h445301, HYPOTHESIS_COUNT};
            CTRL_WORD: read_value = {31'd0, enable};
            PRE_CODE0_WORD: read_value = pre_code[31:0];
            PRE_CODE1_WORD: read_value = pre_code[63:32];
            SPREAD_CODE_WORD: read_value = {16'd0, spread_code};
            TRACK_WORD: read_value = {26'd0, prompt_limit, 1'b0, dead_zone};
            THRESHOLD_WORD: read_value = {1'b0, threshold};
            IRQ_ENABLE_WORD: read_value = {28'd0, irq_enable};
            IRQ_STATUS_WORD: read_value = {28'd0, irq_status};
            ERROR_WORD: read_value = {31'd0, error_flag};
            INJECT_WORD: read_value = {16'd0, inject_hypothesis, inject_carry, 1'b0, inject_rail, inject_target, inject_enable};
            LAST_HYPOTHESIS_WORD: read_value = last_hypothesis;
            LAST_DOPPLER_WORD: read_value = last_doppler;
            LAST_RATE_WORD: read_value = last_rate;
            LAST_ENERGY_WORD: read_value = last_energy;
            BURST_COUNT_WORD: read_value = burst_count;
            STRAY_COUNT_WORD: read_value = stray_count;
            STATUS_WORD: read_value = {30'd0, busy, receiving};
            default: read_value = 32'd0;
        endcase
    end

endmodule
