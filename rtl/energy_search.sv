// Hypothesis energies and the strongest hypothesis
//
// Every dump written to K is squared and added to its hypothesis's energy by
// one pipeline. The dumps come sub-block by sub-block, hypothesis 0 first, so
// the energies sit in a ring that shifts once per dump and always holds the
// next hypothesis's energy at its head. During the last sub-block each
// finished energy is compared with the best so far, and done rises after
// hypothesis N_HYP - 1.
module energy_search #(
    parameter int N_HYP = 16
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       clear,
    input  logic                       valid,
    input  logic [$clog2(N_HYP)-1:0]   hypothesis,
    input  logic [4:0]                 block,
    input  logic [13:0]                correlation_i,
    input  logic [13:0]                correlation_q,
    output logic                       done,
    output logic [7:0]                 best_hypothesis,
    output logic [30:0]                best_energy
);

    localparam int HYPOTHESIS_BITS = $clog2(N_HYP);

    typedef struct packed {
        logic                       first;
        logic                       last;
        logic [HYPOTHESIS_BITS-1:0] hypothesis;
    } tag_t;

    logic             magnitude_valid;
    logic             product_valid;
    logic             square_valid;
    logic             sum_valid;
    logic             ring_valid;
    tag_t             magnitude_tag;
    tag_t             product_tag;
    tag_t             square_tag;
    tag_t             sum_tag;
    tag_t             ring_tag;
    logic [1:0][12:0] magnitude;
    logic [1:0][11:0] high_product;
    logic [1:0][12:0] cross_product;
    logic [1:0][13:0] low_product;
    logic [1:0][25:0] square;
    logic [25:0]      square_total;
    logic [25:0]      square_sum;
    logic [N_HYP-1:0][30:0] ring;
    logic [30:0]      head;
    logic [30:0]      updated;

    // Tags follow the data, and a clear empties the pipeline
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            magnitude_valid <= 1'b0;
            product_valid <= 1'b0;
            square_valid <= 1'b0;
            sum_valid <= 1'b0;
            ring_valid <= 1'b0;
        end else begin
            magnitude_valid <= valid;
            product_valid <= magnitude_valid;
            square_valid <= product_valid;
            sum_valid <= square_valid;
            ring_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        magnitude_tag.first <= block == 5'd0;
        magnitude_tag.last <= block == 5'd31;
        magnitude_tag.hypothesis <= hypothesis;
        product_tag <= magnitude_tag;
        square_tag <= product_tag;
        sum_tag <= square_tag;
        ring_tag <= sum_tag;
    end

    // Squares in two steps, from the upper six and lower seven bits of each
    // magnitude (at most 4,096)
    for (genvar r = 0; r < 2; r++) begin : rail
        logic [13:0] correlation;
        logic [5:0]  high;
        logic [6:0]  low;
        logic [17:0] middle;

        assign correlation = r == 0 ? correlation_i : correlation_q;
        assign high = magnitude[r][12:7];
        assign low = magnitude[r][6:0];

        always_ff @(posedge clk) begin
            magnitude[r] <= 13'(correlation[13] ? -correlation : correlation);
            high_product[r] <= high * high;
            cross_product[r] <= high * low;
            low_product[r] <= low * low;
        end

        select_adder #(
            .WIDTH   (18),
            .SECTION (6)
        ) square_adder (
            .a   ({high_product[r], low_product[r][13:8]}),
            .b   ({5'd0, cross_product[r]}),
            .sum (middle)
        );

        always_ff @(posedge clk) begin
            square[r] <= {middle, low_product[r][7:0]};
        end
    end

    select_adder #(
        .WIDTH   (26),
        .SECTION (7)
    ) sum_adder (
        .a   (square[0]),
        .b   (square[1]),
        .sum (square_total)
    );

    always_ff @(posedge clk) begin
        square_sum <= square_total;
    end

    // Energy ring, cleared by the first sub-block instead of by a reset
    assign head = sum_tag.first ? 31'd0 : ring[0];

    select_adder #(
        .WIDTH   (31),
        .SECTION (8)
    ) energy_adder (
        .a   (head),
        .b   (31'(square_sum)),
        .sum (updated)
    );

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            for (int h = 0; h < N_HYP - 1; h++) begin
                ring[h] <= ring[h + 1];
            end
            ring[N_HYP - 1] <= updated;
        end
    end

    // Strongest hypothesis, ties to the lowest index
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            done <= 1'b0;
        end else if (ring_valid && ring_tag.last && ring_tag.hypothesis == HYPOTHESIS_BITS'(N_HYP - 1)) begin
            done <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_valid && ring_tag.last) begin
            if (ring_tag.hypothesis == '0 || ring[N_HYP - 1] > best_energy) begin
                best_energy <= ring[N_HYP - 1];
                best_hypothesis <= 8'(ring_tag.hypothesis);
            end
        end
    end

endmodule
