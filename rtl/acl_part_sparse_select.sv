// ----------------------------------------------------------------------------
// acl_part_sparse_select.sv    Sparse index list chosen at the read
// ----------------------------------------------------------------------------

module acl_part_sparse_select
    import acl_part_pkg::*;
(
    input  logic                               clk,
    input  logic                               scan_en,
    input  logic                               capture,
    // Only the type, count and index bits are examined
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [FIELDS-1:0][CODE_WIDTH-1:0]  word,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [FIELDS-1:0]                  first_sparse,
    output logic [INDICES-1:0]                 index_valid,
    output logic [INDICES-1:0][RULE_WIDTH-1:0] index
);

    logic [FIELDS-1:0]                  is_sparse;
    logic [FIELDS-1:0]                  lowest_sparse;
    logic [INDICES-1:0]                 valid_selected;
    logic [INDICES-1:0][RULE_WIDTH-1:0] index_selected;
    logic                               clk_select;

    // The memories deliver early in the read cycle, so the lowest-numbered
    // sparse field and its indices are picked here. The decode stage then
    // starts its membership tests from registered indices.
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
        assign is_sparse[f] = word[f][63:62] == TYPE_SPARSE;
    end

    assign lowest_sparse = is_sparse & (~is_sparse + 1'b1);

    for (genvar j = 0; j < INDICES; j++) begin : g_index
        logic [FIELDS-1:0]                 valid_in_field;
        logic [FIELDS-1:0][RULE_WIDTH-1:0] index_in_field;

        for (genvar f = 0; f < FIELDS; f++) begin : g_field
            assign valid_in_field[f] = lowest_sparse[f] & (word[f][2:0] > 3'(j));
            assign index_in_field[f] = lowest_sparse[f] ? word[f][3 + RULE_WIDTH*j +: RULE_WIDTH] : '0;
        end

        assign valid_selected[j] = |valid_in_field;
        assign index_selected[j] = index_in_field[0] | index_in_field[1] | index_in_field[2] | index_in_field[3];
    end

    // Selection registers
    acl_clock_gate u_gate_select (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .clk_gated   (clk_select)
    );

    always_ff @(posedge clk_select) begin
        first_sparse <= lowest_sparse;
        index_valid  <= valid_selected;
        index        <= index_selected;
    end

endmodule
