// ----------------------------------------------------------------------------
// acl_part_decoder.sv    Rule range and contents of one code
// ----------------------------------------------------------------------------

module acl_part_decoder
    import acl_part_pkg::*;
(
    // Bits 61 to 47 are not used by any code type
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [CODE_WIDTH-1:0]              code,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                               is_fill,
    output logic                               is_literal,
    output logic                               is_sparse,
    output logic                               malformed,
    output logic [RULE_WIDTH-1:0]              low,
    output logic [RULE_WIDTH-1:0]              high,
    output logic [5:0]                         first_group,
    output logic [5:0]                         last_group,
    output logic [31:0]                        mask,
    output logic [INDICES-1:0]                 index_valid,
    output logic [INDICES-1:0][RULE_WIDTH-1:0] index
);

    logic [1:0]            code_type;
    logic [31:0]           literal_mask;
    logic [2:0]            sparse_count;
    logic                  count_legal;
    logic [RULE_WIDTH-1:0] literal_low;
    logic [RULE_WIDTH-1:0] literal_high;
    logic [RULE_WIDTH-1:0] sparse_high;

    // Fields
    assign code_type    = code[63:62];
    assign first_group  = code[5:0];
    assign last_group   = code[11:6];
    assign literal_mask = code[37:6];
    assign sparse_count = code[2:0];

    for (genvar j = 0; j < INDICES; j++) begin : g_index
        assign index[j]       = code[3 + RULE_WIDTH*j +: RULE_WIDTH];
        assign index_valid[j] = is_sparse & (sparse_count > 3'(j));
    end

    assign is_fill    = code_type == TYPE_FILL;
    assign is_literal = code_type == TYPE_LITERAL;
    assign is_sparse  = code_type == TYPE_SPARSE;

    // Range
    assign literal_low  = {first_group, lowest_of_32(literal_mask)};
    assign literal_high = {first_group, highest_of_32(literal_mask)};
    assign sparse_high  = index[2'(sparse_count - 3'd1)];

    assign low  = is_fill ? {first_group, 5'd0} : (is_literal ? literal_low : index[0]);
    assign high = is_fill ? {last_group, 5'd31} : (is_literal ? literal_high : sparse_high);

    // Fills hold every rule of their groups, so they pass the AND unchanged
    assign mask = is_literal ? literal_mask : '1;

    // Malformed codes
    assign count_legal = (sparse_count != 3'd0) & (sparse_count <= 3'd4);
    assign malformed   = (is_fill & (first_group > last_group))
                       | (is_literal & (literal_mask == '0))
                       | (is_sparse & !count_legal)
                       | (code_type == TYPE_RESERVED);

endmodule
