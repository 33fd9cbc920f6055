// ----------------------------------------------------------------------------
// acl_part_decode.sv    Decode stage of the lookup loop
// ----------------------------------------------------------------------------

module acl_part_decode
    import acl_part_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   scan_en,
    input  logic                                   enable,
    input  logic [FIELDS-1:0][CODE_WIDTH-1:0]      code,
    input  logic [FIELDS-1:0]                      first_sparse,
    input  logic [INDICES-1:0]                     selected_valid,
    input  logic [INDICES-1:0][RULE_WIDTH-1:0]     selected_index,
    output logic [FIELDS-1:0][RULE_WIDTH-1:0]      low,
    output logic [FIELDS-1:0][RULE_WIDTH-1:0]      high,
    output logic [FIELDS-1:0][31:0]                mask,
    output logic                                   malformed,
    output logic                                   any_literal,
    output logic [5:0]                             literal_group,
    output logic                                   any_sparse,
    output logic [INDICES-1:0]                     pass,
    output logic [INDICES-1:0][RULE_WIDTH-1:0]     sparse_index
);

    logic [FIELDS-1:0]                              is_fill;
    logic [FIELDS-1:0]                              is_literal;
    logic [FIELDS-1:0]                              is_sparse;
    logic [FIELDS-1:0]                              field_malformed;
    logic [FIELDS-1:0][RULE_WIDTH-1:0]              field_low;
    logic [FIELDS-1:0][RULE_WIDTH-1:0]              field_high;
    logic [FIELDS-1:0][5:0]                         first_group;
    logic [FIELDS-1:0][5:0]                         last_group;
    logic [FIELDS-1:0][31:0]                        field_mask;
    logic [FIELDS-1:0][INDICES-1:0]                 index_valid;
    logic [FIELDS-1:0][INDICES-1:0][RULE_WIDTH-1:0] index;
    logic [FIELDS-1:0]                              first_literal;
    logic [5:0]                                     group_selected;
    logic [INDICES-1:0]                             sparse_pass;
    logic                                           clk_decode;

    // Code decoders
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
        acl_part_decoder u_decoder (
            .code        (code[f]),
            .is_fill     (is_fill[f]),
            .is_literal  (is_literal[f]),
            .is_sparse   (is_sparse[f]),
            .malformed   (field_malformed[f]),
            .low         (field_low[f]),
            .high        (field_high[f]),
            .first_group (first_group[f]),
            .last_group  (last_group[f]),
            .mask        (field_mask[f]),
            .index_valid (index_valid[f]),
            .index       (index[f])
        );
    end

    // Sparse membership
    acl_part_sparse_match u_sparse_match (
        .is_fill        (is_fill),
        .is_literal     (is_literal),
        .first_group    (first_group),
        .last_group     (last_group),
        .mask           (field_mask),
        .index_valid    (index_valid),
        .index          (index),
        .first_sparse   (first_sparse),
        .selected_valid (selected_valid),
        .selected_index (selected_index),
        .pass           (sparse_pass)
    );

    // Group of the literals, used when the window is open
    assign first_literal = is_literal & (~is_literal + 1'b1);

    always_comb begin
        group_selected = '0;
        for (int f = 0; f < FIELDS; f++) begin
            if (first_literal[f])
                group_selected = group_selected | first_group[f];
        end
    end

    // Decode registers
    acl_clock_gate u_gate_decode (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .clk_gated   (clk_decode)
    );

    always_ff @(posedge clk_decode) begin
        low           <= field_low;
        high          <= field_high;
        mask          <= field_mask;
        malformed     <= |field_malformed;
        any_literal   <= |is_literal;
        literal_group <= group_selected;
        any_sparse    <= |is_sparse;
        pass          <= sparse_pass;
        sparse_index  <= selected_index;
    end

endmodule
