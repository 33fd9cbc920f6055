// ----------------------------------------------------------------------------
// acl_part_merge.sv    Merge stage: window, intersection and result
// ----------------------------------------------------------------------------

module acl_part_merge
    import acl_part_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   scan_en,
    input  logic                                   valid,
    input  logic                                   empty,
    input  logic [FIELDS-1:0][RULE_WIDTH-1:0]      low,
    input  logic [FIELDS-1:0][RULE_WIDTH-1:0]      high,
    input  logic [FIELDS-1:0][31:0]                mask,
    input  logic                                   malformed,
    input  logic                                   any_literal,
    input  logic [5:0]                             literal_group,
    input  logic                                   any_sparse,
    input  logic [INDICES-1:0]                     pass,
    input  logic [INDICES-1:0][RULE_WIDTH-1:0]     sparse_index,
    input  logic [FIELDS-1:0]                      last,
    input  logic [SLOT_WIDTH-1:0]                  slot,
    output logic                                   stop,
    output logic [FIELDS-1:0]                      advance,
    output logic                                   result_valid,
    output logic [SLOT_WIDTH-1:0]                  result_slot,
    output logic                                   result_hit,
    output logic [RULE_WIDTH-1:0]                  result_rule
);

    logic [FIELDS-1:0]     low_is_max;
    logic [FIELDS-1:0]     low_below_highs;
    logic                  window_open;
    logic [RULE_WIDTH-1:0] window_low;
    logic [31:0]           mask_common;
    logic                  mask_any;
    logic [4:0]            mask_lowest;
    logic [1:0]            pass_lowest;
    logic                  found;
    logic [RULE_WIDTH-1:0] rule;
    logic                  exhausted;
    logic                  hit;
    logic                  clk_result;

    // Window bounds
    // Every pair is compared at once, so that the maximum, the minimum and
    // the window test are each one comparator deep rather than a tree.
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
        logic [FIELDS-1:0] high_at_most;
        logic [FIELDS-1:0] low_at_least;
        logic [FIELDS-1:0] low_at_most_high;

        for (genvar g = 0; g < FIELDS; g++) begin : g_other
            if (g == f) begin : g_self
                assign high_at_most[g]     = 1'b1;
                assign low_at_least[g]     = 1'b1;
                assign low_at_most_high[g] = 1'b1;
            end else begin : g_pair
                assign high_at_most[g]     = high[f] <= high[g];
                assign low_at_least[g]     = low[f] >= low[g];
                assign low_at_most_high[g] = low[f] <= high[g];
            end
        end

        assign advance[f]         = &high_at_most;
        assign low_is_max[f]      = &low_at_least;
        assign low_below_highs[f] = &low_at_most_high;
    end

    assign window_open = &low_below_highs;

    // Equal maxima select the same value, so no priority is needed
    always_comb begin
        window_low = '0;
        for (int f = 0; f < FIELDS; f++) begin
            if (low_is_max[f])
                window_low = window_low | low[f];
        end
    end

    // Intersection of literal masks
    assign mask_common = mask[0] & mask[1] & mask[2] & mask[3];
    assign mask_any    = |mask_common;
    assign mask_lowest = lowest_of_32(mask_common);

    // Lowest passing sparse index
    assign pass_lowest = lowest_of_4(pass);

    // Hit or advance
    always_comb begin
        if (any_sparse) begin
            found = |pass;
            rule  = sparse_index[pass_lowest];
        end else if (any_literal) begin
            found = window_open & mask_any;
            rule  = {literal_group, mask_lowest};
        end else begin
            found = window_open;
            rule  = window_low;
        end
    end

    assign exhausted = |(advance & last);
    assign hit       = !empty & !malformed & found;
    assign stop      = empty | malformed | found | exhausted;

    // Result registers
    always_ff @(posedge clk) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= valid & stop;
    end

    acl_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .clk_gated   (clk_result)
    );

    always_ff @(posedge clk_result) begin
        result_slot <= slot;
        result_hit  <= hit;
        result_rule <= hit ? rule : '0;
    end

endmodule
