// Reads payload words from the sample buffer ahead of the rotator and hands
// them on one sample at a time, sample 0 of a word first. A read is requested
// only when the word queue has a free entry reserved for its data, so returned
// words never have to wait.
module sample_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        launch,
    input  logic [12:0] first_sample,
    input  logic [12:0] last_word,
    input  logic        stop,
    output logic        read_valid,
    output logic [12:0] read_address,
    input  logic        read_accept,
    input  logic        read_data_valid,
    input  logic [31:0] read_data,
    output logic        sample_valid,
    output logic [15:0] sample,
    input  logic        sample_taken,
    output logic        idle
);

    localparam int DEPTH = 4;

    logic        reading;
    logic [12:0] next_word;
    logic [2:0]  reserved;
    logic        request;
    logic        release_word;

    logic [31:0] queue [DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic        upper;
    logic [31:0] head;

    // Requests
    // An entry freed in this cycle may be reserved again at once.
    assign release_word = sample_taken && upper;
    assign request = reading && !stop && (reserved < 3'(DEPTH) || release_word) && (!read_valid || read_accept);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_valid <= 1'b0;
            reserved <= 3'd0;
        end else if (launch) begin
            reading <= 1'b1;
            read_valid <= 1'b0;
            reserved <= 3'd0;
        end else begin
            if (request) begin
                read_valid <= 1'b1;
            end else if (read_accept) begin
                read_valid <= 1'b0;
            end
            if (request && next_word == last_word) begin
                reading <= 1'b0;
            end
            reserved <= reserved + 3'(request) - 3'(release_word);
        end
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            next_word <= {1'b0, first_sample[12:1]};
        end else if (request) begin
            read_address <= next_word;
            next_word <= next_word + 13'd1;
        end
    end

    // Word queue
    always_ff @(posedge clk) begin
        if (read_data_valid) begin
            queue[write_pointer] <= read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || launch) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (read_data_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (release_word) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + 3'(read_data_valid) - 3'(release_word);
        end
    end

    // Sample select
    always_ff @(posedge clk) begin
        if (launch) begin
            upper <= first_sample[0];
        end else if (sample_taken) begin
            upper <= !upper;
        end
    end

    assign head = queue[read_pointer];
    assign sample_valid = count != 3'd0;
    assign sample = upper ? head[31:16] : head[15:0];
    assign idle = reserved == count;

endmodule
