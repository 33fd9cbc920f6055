// ----------------------------------------------------------------------------
// acl_literal_low_miter.sv    Merge results with lowered literal low bounds
// ----------------------------------------------------------------------------

// One decode stage feeds two merge stages. The second sees each literal's
// low bound lowered to any rule of its group below the lowest set bit, and
// the two must agree in every output.
module acl_literal_low_miter
    import acl_part_pkg::*;
(
    input  logic                               clk,
    input  logic [FIELDS-1:0][CODE_WIDTH-1:0]  code,
    input  logic [FIELDS-1:0]                  first_sparse,
    input  logic [INDICES-1:0]                 selected_valid,
    input  logic [INDICES-1:0][RULE_WIDTH-1:0] selected_index,
    input  logic [FIELDS-1:0][4:0]             lowered_bit,
    input  logic                               valid,
    input  logic                               empty,
    input  logic [FIELDS-1:0]                  last,
    input  logic [SLOT_WIDTH-1:0]              slot,
    output logic                               differ
);

    logic [FIELDS-1:0][RULE_WIDTH-1:0]  low;
    logic [FIELDS-1:0][RULE_WIDTH-1:0]  high;
    logic [FIELDS-1:0][31:0]            mask;
    logic                               malformed;
    logic                               any_literal;
    logic [5:0]                         literal_group;
    logic                               any_sparse;
    logic [INDICES-1:0]                 pass;
    logic [INDICES-1:0][RULE_WIDTH-1:0] sparse_index;
    logic [FIELDS-1:0][RULE_WIDTH-1:0]  low_lowered;

    acl_part_decode u_decode (
        .clk            (clk),
        .scan_en        (1'b0),
        .enable         (1'b1),
        .code           (code),
        .first_sparse   (first_sparse),
        .selected_valid (selected_valid),
        .selected_index (selected_index),
        .low            (low),
        .high           (high),
        .mask           (mask),
        .malformed      (malformed),
        .any_literal    (any_literal),
        .literal_group  (literal_group),
        .any_sparse     (any_sparse),
        .pass           (pass),
        .sparse_index   (sparse_index)
    );

    // Only literals have a mask other than all ones
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
        assign low_lowered[f] = (mask[f] != '1 && lowered_bit[f] < low[f][4:0])
                              ? {low[f][10:5], lowered_bit[f]} : low[f];
    end

    logic                  stop         [2];
    logic [FIELDS-1:0]     advance      [2];
    logic                  result_valid [2];
    logic [SLOT_WIDTH-1:0] result_slot  [2];
    logic                  result_hit   [2];
    logic [RULE_WIDTH-1:0] result_rule  [2];

    for (genvar m = 0; m < 2; m++) begin : g_merge
        acl_part_merge u_merge (
            .clk           (clk),
            .rst_n         (1'b1),
            .scan_en       (1'b0),
            .valid         (valid),
            .empty         (empty),
            .low           (m == 0 ? low : low_lowered),
            .high          (high),
            .mask          (mask),
            .malformed     (malformed),
            .any_literal   (any_literal),
            .literal_group (literal_group),
            .any_sparse    (any_sparse),
            .pass          (pass),
            .sparse_index  (sparse_index),
            .last          (last),
            .slot          (slot),
            .stop          (stop[m]),
            .advance       (advance[m]),
            .result_valid  (result_valid[m]),
            .result_slot   (result_slot[m]),
            .result_hit    (result_hit[m]),
            .result_rule   (result_rule[m])
        );
    end

    assign differ = stop[0] != stop[1] || advance[0] != advance[1] || result_valid[0] != result_valid[1]
                 || result_slot[0] != result_slot[1] || result_hit[0] != result_hit[1]
                 || result_rule[0] != result_rule[1];

endmodule
