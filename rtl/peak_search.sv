// Peak bin of a 256-point spectrum and its interpolated position
//
// Magnitudes arrive one per cycle from bin 0 to 255. A bin replaces the kept
// maximum only when strictly larger, so ties go to the lowest bin, and this
// compare-and-update loop must stay within one cycle. The neighbours of the
// maximum are caught as they pass, and bins 255 and 0 supply them at the ends.
// The fine divider then gives q in 32nds of a bin, and the estimate is 32 m_s + q.
module peak_search (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               magnitude_valid,
    input  logic        [31:0] magnitude,
    output logic               done,
    output logic signed [13:0] estimate
);

    logic        [7:0]  bin;
    logic               first_bin;
    logic               scanned;
    logic        [31:0] best;
    logic        [7:0]  best_bin;
    logic        [31:0] left;
    logic        [31:0] right;
    logic        [31:0] previous;
    logic        [31:0] first;
    logic               capture;
    logic        [31:0] left_wrapped;
    logic        [31:0] right_wrapped;
    logic               fraction_done;
    logic signed [5:0]  fraction;

    // bin count
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            bin <= 8'd0;
            first_bin <= 1'b1;
            scanned <= 1'b0;
        end else begin
            scanned <= magnitude_valid && (bin == 8'd255);
            if (magnitude_valid) begin
                bin <= bin + 8'd1;
                first_bin <= 1'b0;
            end
        end
    end

    // compare and update
    always_ff @(posedge clk) begin
        if (magnitude_valid) begin
            previous <= magnitude;
            if (first_bin) begin
                first <= magnitude;
            end
            if (capture) begin
                right <= magnitude;
            end
            if (first_bin || magnitude > best) begin
                best <= magnitude;
                best_bin <= bin;
                left <= previous;
                capture <= 1'b1;
            end else begin
                capture <= 1'b0;
            end
        end
    end

    // circular neighbours
    assign left_wrapped = (best_bin == 8'd0) ? previous : left;
    assign right_wrapped = (best_bin == 8'd255) ? first : right;

    fine_divider divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (scanned),
        .left     (left_wrapped),
        .centre   (best),
        .right    (right_wrapped),
        .done     (fraction_done),
        .fraction (fraction)
    );

    // estimate
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            done <= 1'b0;
        end else begin
            done <= fraction_done;
        end
    end

    always_ff @(posedge clk) begin
        if (fraction_done) begin
            estimate <= $signed({best_bin, 5'd0}) + 14'(fraction);
        end
    end

endmodule
