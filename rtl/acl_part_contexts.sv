// ----------------------------------------------------------------------------
// acl_part_contexts.sv    Context table, issue choice and step update
// ----------------------------------------------------------------------------

module acl_part_contexts
    import acl_part_pkg::*;
#(
    parameter int CONTEXTS = 4
) (
    input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   scan_en,

    // Request queue head
    input  logic                                   head_valid,
    input  logic [SLOT_WIDTH-1:0]                  head_slot,
    input  logic [FIELDS-1:0][ADDR_WIDTH-1:0]      head_start,
    input  logic [FIELDS-1:0][COUNT_WIDTH-1:0]     head_count,
    input  logic                                   head_empty,
    output logic                                   head_take,

    // Issue
    input  logic                                   issue_blocked,
    output logic                                   issue_valid,
    output logic [CONTEXTS-1:0]                    issue_context,
    output logic                                   issue_empty,
    output logic [FIELDS-1:0][ADDR_WIDTH-1:0]      issue_address,

    // Decode stage read
    input  logic                                   decode_valid,
    input  logic [CONTEXTS-1:0]                    decode_context,

    // Merge stage
    input  logic                                   merge_valid,
    input  logic [CONTEXTS-1:0]                    merge_context,
    input  logic                                   merge_empty,
    input  logic                                   merge_stop,
    input  logic [FIELDS-1:0]                      merge_advance,
    output logic [SLOT_WIDTH-1:0]                  merge_slot,
    output logic [FIELDS-1:0]                      merge_last
);

    // Checks hold from the first reset on, since before it registers keep
    // their power-up values. Only the checks read this flag, so synthesis
    // removes it.
    logic checks_on = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n)
            checks_on <= 1'b1;
    end

    logic [CONTEXTS-1:0]                               busy;
    logic [CONTEXTS-1:0]                               ready;
    logic [CONTEXTS-1:0][CONTEXTS-1:0]                 older;
    logic [CONTEXTS-1:0]                               free;
    logic [CONTEXTS-1:0]                               allocate;
    logic [CONTEXTS-1:0]                               claim;
    logic [CONTEXTS-1:0]                               winner;
    logic                                              any_ready;
    logic                                              issue_old;
    logic                                              issue_new;
    logic [CONTEXTS-1:0]                               update;
    logic [CONTEXTS-1:0][SLOT_WIDTH-1:0]               table_slot;
    logic [CONTEXTS-1:0]                               table_empty;
    logic [CONTEXTS-1:0][FIELDS-1:0][ADDR_WIDTH-1:0]   table_address;
    logic [CONTEXTS-1:0][FIELDS-1:0][COUNT_WIDTH-1:0]  table_count;
    logic [FIELDS-1:0][ADDR_WIDTH-1:0]                 next_address;
    logic [FIELDS-1:0][COUNT_WIDTH-1:0]                next_count;
    logic [SLOT_WIDTH-1:0]                             step_slot;
    logic [FIELDS-1:0][ADDR_WIDTH-1:0]                 step_address;
    logic [FIELDS-1:0][COUNT_WIDTH-1:0]                step_count;
    logic                                              clk_step;

    // Allocation to the lowest free context
    assign free      = ~busy;
    assign allocate  = free & (~free + 1'b1);
    assign head_take = head_valid & (|free);
    assign claim     = allocate & {CONTEXTS{head_take}};

    // Age order
    // older[j][k] is set when context j was allocated before context k. Each
    // pair keeps one flop, and the mirror bit is its complement.
    for (genvar j = 0; j < CONTEXTS; j++) begin : g_row
        assign older[j][j] = 1'b0;

        for (genvar k = j + 1; k < CONTEXTS; k++) begin : g_pair
            logic j_first;

            always_ff @(posedge clk) begin
                if (claim[k])
                    j_first <= 1'b1;
                else if (claim[j])
                    j_first <= 1'b0;
            end

            assign older[j][k] = j_first;
            assign older[k][j] = !j_first;
        end
    end

    // Oldest ready context, or a new request when none is ready
    for (genvar k = 0; k < CONTEXTS; k++) begin : g_winner
        logic [CONTEXTS-1:0] older_than_k;

        for (genvar j = 0; j < CONTEXTS; j++) begin : g_column
            assign older_than_k[j] = older[j][k];
        end

        assign winner[k] = ready[k] & !(|(ready & older_than_k));
    end

    assign any_ready     = |ready;
    assign issue_old     = any_ready & !issue_blocked;
    assign issue_new     = head_take & !any_ready & !issue_blocked;
    assign issue_valid   = issue_old | issue_new;
    assign issue_context = issue_new ? allocate : (winner & {CONTEXTS{issue_old}});

    always_comb begin
        issue_address = '0;
        issue_empty   = 1'b0;
        for (int k = 0; k < CONTEXTS; k++) begin
            if (winner[k]) begin
                issue_address = issue_address | table_address[k];
                issue_empty   = issue_empty | table_empty[k];
            end
        end
        if (issue_new) begin
            issue_address = head_start;
            issue_empty   = head_empty;
        end
    end

    // Context states
    // The three events never meet on one context. The merge result is tested
    // first because it arrives last.
    assign update = merge_context & {CONTEXTS{merge_valid}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy  <= '0;
            ready <= '0;
        end else begin
            for (int k = 0; k < CONTEXTS; k++) begin
                if (update[k]) begin
                    busy[k]  <= !merge_stop;
                    ready[k] <= !merge_stop;
                end else if (claim[k]) begin
                    busy[k]  <= 1'b1;
                    ready[k] <= !issue_new;
                end else if (issue_old & winner[k]) begin
                    ready[k] <= 1'b0;
                end
            end
        end
    end

    // Context entries
    // A field's address and count are written when the context is claimed or
    // when the merge stage advances that field. Their clock gates take the
    // advance decision directly, which is the end of the merge stage's path.
    for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
        logic                  clk_entry;
        logic [SLOT_WIDTH-1:0] slot_q;
        logic                  empty_q;

        acl_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (claim[k]),
            .test_enable (scan_en),
            .clk_gated   (clk_entry)
        );

        always_ff @(posedge clk_entry) begin
            slot_q  <= head_slot;
            empty_q <= head_empty;
        end

        assign table_slot[k]  = slot_q;
        assign table_empty[k] = empty_q;

        for (genvar f = 0; f < FIELDS; f++) begin : g_field
            logic                   clk_field;
            logic [ADDR_WIDTH-1:0]  address_q;
            logic [COUNT_WIDTH-1:0] count_q;

            acl_clock_gate u_gate_field (
                .clk         (clk),
                .enable      (claim[k] | (update[k] & !merge_empty & merge_advance[f])),
                .test_enable (scan_en),
                .clk_gated   (clk_field)
            );

            always_ff @(posedge clk_field) begin
                address_q <= allocate[k] ? head_start[f] : next_address[f];
                count_q   <= allocate[k] ? head_count[f] : next_count[f];
            end

            assign table_address[k][f] = address_q;
            assign table_count[k][f]   = count_q;
        end
    end

    // Step values
    // The decode stage reads the entry of its context, which stays unchanged
    // until that context's merge, and prepares the advanced address and count.
    always_comb begin
        step_slot    = '0;
        step_address = '0;
        step_count   = '0;
        for (int k = 0; k < CONTEXTS; k++) begin
            if (decode_context[k]) begin
                step_slot    = step_slot | table_slot[k];
                step_address = step_address | table_address[k];
                step_count   = step_count | table_count[k];
            end
        end
    end

    acl_clock_gate u_gate_step (
        .clk         (clk),
        .enable      (decode_valid),
        .test_enable (scan_en),
        .clk_gated   (clk_step)
    );

    always_ff @(posedge clk_step) begin
        merge_slot <= step_slot;
        for (int f = 0; f < FIELDS; f++) begin
            next_address[f] <= step_address[f] + 1'b1;
            next_count[f]   <= step_count[f] - 1'b1;
            merge_last[f]   <= step_count[f] == COUNT_WIDTH'(1);
        end
    end

    // Checks
    a_ready_busy: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (ready & ~busy) == '0);
    a_issue_one_hot: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (issue_context & (issue_context - 1'b1)) == '0);
    a_update_in_flight: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (update & ~(busy & ~ready)) == '0);
    a_claim_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (claim & busy) == '0);

endmodule
