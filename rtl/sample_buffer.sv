// Burst sample store: word w lives in macro w / 512 at row w % 512.
// Every macro input is a flip-flop of this module, loaded from the writer or
// from the reader, and the writer wins when both want the same macro. A read
// waits until its word has been written in the current burst, words from 3072
// up read as zero without touching a macro, and read data leaves a flip-flop
// four cycles after the read is accepted.
module sample_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        burst_start,
    input  logic        write_valid,
    input  logic [11:0] write_address,
    input  logic [31:0] write_data,
    input  logic        read_valid,
    input  logic [12:0] read_address,
    output logic        read_accept,
    output logic        read_data_valid,
    output logic [31:0] read_data
);

    localparam int MACROS = 6;
    localparam logic [12:0] BURST_WORDS = 13'd3072;

    logic [2:0]  write_macro;
    logic [2:0]  read_macro;
    logic        read_outside;
    logic        read_collides;
    logic        read_written;
    logic        read_taken;
    logic [12:0] written_count;

    logic [MACROS-1:0] macro_select;
    logic [MACROS-1:0] macro_write;
    logic [8:0]        macro_address [MACROS];
    logic [31:0]       macro_write_data;
    logic [31:0]       macro_read_data [MACROS];

    logic        issued_valid;
    logic        issued_outside;
    logic [2:0]  issued_macro;
    logic        sampled_valid;
    logic        sampled_outside;
    logic [2:0]  sampled_macro;
    logic        captured_valid;
    logic        captured_outside;
    logic [2:0]  captured_macro;

    // Read admission
    assign write_macro = write_address[11:9];
    assign read_macro = read_address[11:9];
    assign read_outside = read_address >= BURST_WORDS;
    assign read_collides = write_valid && write_macro == read_macro;
    // A read in the cycle of burst_start belongs to the new burst, which has
    // no word written yet.
    assign read_written = !burst_start && read_address < written_count;
    assign read_accept = rst_n && (read_outside || (read_written && !read_collides));
    assign read_taken = read_valid && read_accept;

    // Words written in this burst
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written_count <= 13'd0;
        end else if (burst_start) begin
            written_count <= {12'd0, write_valid};
        end else if (write_valid) begin
            written_count <= written_count + 13'd1;
        end
    end

    // Macro input registers
    always_ff @(posedge clk) begin
        if (write_valid) begin
            macro_write_data <= write_data;
        end
    end

    for (genvar index = 0; index < MACROS; index++) begin : macro_port
        logic write_here;
        logic read_here;

        assign write_here = write_valid && write_macro == index;
        assign read_here = read_taken && !read_outside && read_macro == index;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                macro_select[index] <= 1'b0;
                macro_write[index] <= 1'b0;
            end else begin
                macro_select[index] <= write_here || read_here;
                macro_write[index] <= write_here;
            end
        end

        always_ff @(posedge clk) begin
            if (write_here) begin
                macro_address[index] <= write_address[8:0];
            end else if (read_here) begin
                macro_address[index] <= read_address[8:0];
            end
        end
    end

    sram_512x32 buffer_0 (
        .clk        (clk),
        .select     (macro_select[0]),
        .write      (macro_write[0]),
        .address    (macro_address[0]),
        .write_data (macro_write_data),
        .read_data  (macro_read_data[0])
    );

    sram_512x32 buffer_1 (
        .clk        (clk),
        .select     (macro_select[1]),
        .write      (macro_write[1]),
        .address    (macro_address[1]),
        .write_data (macro_write_data),
        .read_data  (macro_read_data[1])
    );

    sram_512x32 buffer_2 (
        .clk        (clk),
        .select     (macro_select[2]),
        .write      (macro_write[2]),
        .address    (macro_address[2]),
        .write_data (macro_write_data),
        .read_data  (macro_read_data[2])
    );

    sram_512x32 buffer_3 (
        .clk        (clk),
        .select     (macro_select[3]),
        .write      (macro_write[3]),
        .address    (macro_address[3]),
        .write_data (macro_write_data),
        .read_data  (macro_read_data[3])
    );

    sram_512x32 buffer_4 (
        .clk        (clk),
        .select     (macro_select[4]),
        .write      (macro_write[4]),
        .address    (macro_address[4]),
        .write_data (macro_write_data),
        .read_data  (macro_read_data[4])
    );

    sram_512x32 buffer_5 (
        .clk        (clk),
        .select     (macro_select[5]),
        .write      (macro_write[5]),
        .address    (macro_address[5]),
        .write_data (macro_write_data),
        .read_data  (macro_read_data[5])
    );

    // Read tracking, one stage per macro cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            sampled_valid <= 1'b0;
            captured_valid <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            issued_valid <= read_taken;
            sampled_valid <= issued_valid;
            captured_valid <= sampled_valid;
            read_data_valid <= captured_valid;
        end
    end

    always_ff @(posedge clk) begin
        issued_outside <= read_outside;
        issued_macro <= read_macro;
        sampled_outside <= issued_outside;
        sampled_macro <= issued_macro;
        captured_outside <= sampled_outside;
        captured_macro <= sampled_macro;
    end

    // Read data select
    always_ff @(posedge clk) begin
        if (captured_valid) begin
            if (captured_outside) begin
                read_data <= 32'd0;
            end else begin
                read_data <= macro_read_data[captured_macro];
            end
        end
    end

endmodule
