// ----------------------------------------------------------------------------
// acl_part_sparse_match.sv    Sparse index membership in the other codes
// ----------------------------------------------------------------------------

module acl_part_sparse_match
    import acl_part_pkg::*;
(
    input  logic [FIELDS-1:0]                              is_fill,
    input  logic [FIELDS-1:0]                              is_literal,
    input  logic [FIELDS-1:0][5:0]                         first_group,
    input  logic [FIELDS-1:0][5:0]                         last_group,
    input  logic [FIELDS-1:0][31:0]                        mask,
    input  logic [FIELDS-1:0][INDICES-1:0]                 index_valid,
    input  logic [FIELDS-1:0][INDICES-1:0][RULE_WIDTH-1:0] index,
    input  logic [FIELDS-1:0]                              first_sparse,
    input  logic [INDICES-1:0]                             selected_valid,
    input  logic [INDICES-1:0][RULE_WIDTH-1:0]             selected_index,
    output logic [INDICES-1:0]                             pass
);

    // Membership of each selected index in every field's code
    for (genvar j = 0; j < INDICES; j++) begin : g_index
        logic [RULE_WIDTH-1:0] rule;
        logic [FIELDS-1:0]     held;

        assign rule = selected_index[j];

        for (genvar f = 0; f < FIELDS; f++) begin : g_field
            logic in_fill;
            logic in_literal;
            logic in_sparse;

            assign in_fill    = is_fill[f] & (rule[10:5] >= first_group[f]) & (rule[10:5] <= last_group[f]);
            assign in_literal = is_literal[f] & (rule[10:5] == first_group[f]) & mask[f][rule[4:0]];

            always_comb begin
                in_sparse = 1'b0;
                for (int i = 0; i < INDICES; i++)
                    in_sparse = in_sparse | (index_valid[f][i] & (index[f][i] == rule));
            end

            assign held[f] = first_sparse[f] | in_fill | in_literal | in_sparse;
        end

        assign pass[j] = selected_valid[j] & (&held);
    end

endmodule
