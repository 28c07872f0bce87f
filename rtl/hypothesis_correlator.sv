// One code-phase hypothesis: checked I and Q accumulators and the dump register
module hypothesis_correlator (
    input  logic             clk,
    input  logic [1:0][7:0]  sample,
    input  logic [1:0][8:0]  negated_sample,
    input  logic [1:0]       sample_parity,
    input  logic [1:0]       negated_parity,
    input  logic             positive,
    input  logic             negative,
    input  logic             add,
    input  logic             clear,
    input  logic             load_dump,
    input  logic             pair_valid,
    input  logic             inject,
    input  logic [1:0][13:1] carry_mask,
    input  logic [1:0]       parity_mask,
    output logic [1:0][13:0] dump,
    output logic             error
);

    logic [1:0][13:0] sum;
    logic [1:0]       rail_error;
    logic             check_register;
    logic             inject_now;

    // The register is read by the adder or by the dump register
    assign check_register = (add & ~clear) | load_dump;
    assign inject_now = inject & add;

    // Rail 0 is I, rail 1 is Q
    for (genvar r = 0; r < 2; r++) begin : rail
        logic [8:0] addend;
        logic       addend_parity;

        // Chip times sample, or 0 to hold
        assign addend = ({9{positive}} & {sample[r][7], sample[r]}) | ({9{negative}} & negated_sample[r]);
        assign addend_parity = (positive & sample_parity[r]) | (negative & negated_parity[r]);

        checked_accumulator accumulator (
            .clk            (clk),
            .clear          (clear),
            .addend         (addend),
            .addend_parity  (addend_parity),
            .invert_carry   (inject_now ? carry_mask[r] : 13'd0),
            .invert_parity  (inject_now & parity_mask[r]),
            .pair_valid     (pair_valid),
            .check_register (check_register),
            .sum            (sum[r]),
            .error          (rail_error[r])
        );
    end

    always_ff @(posedge clk) begin
        if (load_dump) begin
            dump <= sum;
        end
    end

    assign error = |rail_error;

endmodule
