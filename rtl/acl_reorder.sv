// ----------------------------------------------------------------------------
// acl_reorder.sv    Reorder buffer of 64 lookups
// ----------------------------------------------------------------------------

module acl_reorder
    import acl_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  scan_en,
    input  logic                                  allocate_valid,
    input  logic [SLOT_WIDTH-1:0]                 allocate_slot,
    input  logic [15:0]                           allocate_tag,
    input  logic [PARTITIONS-1:0]                 rsp_valid,
    input  logic [PARTITIONS-1:0][SLOT_WIDTH-1:0] rsp_slot,
    input  logic [PARTITIONS-1:0]                 rsp_hit,
    input  logic [PARTITIONS-1:0][RULE_WIDTH-1:0] rsp_rule,
    input  logic                                  action_write,
    output logic [PARTITIONS-1:0]                 response_valid,
    output logic                                  retire_valid,
    output logic                                  retire_hit,
    output logic [RULE_WIDTH-1:0]                 retire_rule,
    output logic [15:0]                           retire_tag
);

    // Checks hold from the first reset on, since before it registers keep
    // their power-up values. Only the checks read this flag, so synthesis
    // removes it.
    logic checks_on = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n)
            checks_on <= 1'b1;
    end

    localparam int RESULT_WIDTH = RULE_WIDTH + 1;

    logic                                    tag_valid;
    logic [SLOT_WIDTH-1:0]                   tag_slot;
    logic [15:0]                             tag_value;
    logic [PARTITIONS-1:0][SLOT_WIDTH-1:0]   response_slot;
    logic [PARTITIONS-1:0][7:0]              slot_low;
    logic [PARTITIONS-1:0][7:0]              slot_high;
    logic [PARTITIONS-1:0][RESULT_WIDTH-1:0] response_result;
    logic [SLOTS-1:0]                        written;
    logic [SLOTS-1:0]                        done;
    logic [SLOTS-1:0]                        retire_clear;
    logic [15:0]                             stored_tag [SLOTS];
    logic [RESULT_WIDTH-1:0]                 stored_result [SLOTS];
    logic [SLOTS-1:0]                        head;
    logic [SLOT_WIDTH-1:0]                   head_index;
    logic [PARTITIONS-1:0]                   head_match;
    logic [RESULT_WIDTH-1:0]                 bypass_result;
    logic [RESULT_WIDTH-1:0]                 stored_head_result;
    logic [RESULT_WIDTH-1:0]                 head_result;

    // Tags registered beside the buffer
    // The tag is needed only at retire, so this extra stage costs no
    // latency and gives the wire from dispatch a full cycle.
    always_ff @(posedge clk) begin
        if (!rst_n)
            tag_valid <= 1'b0;
        else
            tag_valid <= allocate_valid;
    end

    always_ff @(posedge clk) begin
        tag_slot  <= allocate_slot;
        tag_value <= allocate_tag;
    end

    // Responses registered
    // The slot is predecoded into two one-hot groups of eight and registered
    // beside the response, so that the arrival path from the partition pins
    // holds only a 3-to-8 decode and each entry's write select is one AND2
    // behind these registers.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= '0;
            slot_low       <= '0;
            slot_high      <= '0;
        end else begin
            response_valid <= rsp_valid;
            for (int partition = 0; partition < PARTITIONS; partition++) begin
                slot_low[partition]  <= {8{rsp_valid[partition]}} & (8'(1) << rsp_slot[partition] % 8);
                slot_high[partition] <= {8{rsp_valid[partition]}} & (8'(1) << rsp_slot[partition] / 8);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
            response_slot[partition]   <= rsp_slot[partition];
            response_result[partition] <= {rsp_hit[partition], rsp_rule[partition]};
        end
    end

    // Predecoded slots against the slots
    for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_response
        select_decoded : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
            slot_low[partition]  == (response_valid[partition] ? 8'(1) << response_slot[partition] % 8 : '0) &&
            slot_high[partition] == (response_valid[partition] ? 8'(1) << response_slot[partition] / 8 : '0));
    end

    // Entries
    // Up to four responses land in one cycle, always in different slots.
    for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
        logic [PARTITIONS-1:0]   select;
        logic [RESULT_WIDTH-1:0] result_in;
        logic                    tag_clk;
        logic                    result_clk;
        logic [15:0]             tag;
        logic [RESULT_WIDTH-1:0] result;

        for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_select
            assign select[partition] = slot_high[partition][entry / 8] & slot_low[partition][entry % 8];
        end

        always_comb begin
            result_in = '0;
            for (int partition = 0; partition < PARTITIONS; partition++)
                result_in = result_in | ({RESULT_WIDTH{select[partition]}} & response_result[partition]);
        end

        assign written[entry] = |select;

        acl_clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (tag_valid && tag_slot == SLOT_WIDTH'(entry)),
            .test_enable (scan_en),
            .clk_gated   (tag_clk)
        );

        acl_clock_gate u_result_gate (
            .clk         (clk),
            .enable      (written[entry]),
            .test_enable (scan_en),
            .clk_gated   (result_clk)
        );

        always_ff @(posedge tag_clk) begin
            tag <= tag_value;
        end

        always_ff @(posedge result_clk) begin
            result <= result_in;
        end

        assign stored_tag[entry]    = tag;
        assign stored_result[entry] = result;

        single_response : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (select & (select - 1'b1)) == '0);
    end

    // Head retire
    // The head is kept both one-hot, to read the entries through short
    // AND-OR trees, and binary, to compare it with the response slots. A
    // response for the head is taken from the response register, so the head
    // retires in the same edge that writes its entry.
    always_comb begin
        bypass_result      = '0;
        stored_head_result = '0;
        retire_tag         = '0;
        for (int partition = 0; partition < PARTITIONS; partition++) begin
            head_match[partition] = response_valid[partition] && response_slot[partition] == head_index;
            bypass_result         = bypass_result | ({RESULT_WIDTH{head_match[partition]}} & response_result[partition]);
        end
        for (int entry = 0; entry < SLOTS; entry++) begin
            stored_head_result = stored_head_result | ({RESULT_WIDTH{head[entry]}} & stored_result[entry]);
            retire_tag         = retire_tag | ({16{head[entry]}} & stored_tag[entry]);
        end
    end

    assign head_result  = (|head_match) ? bypass_result : stored_head_result;
    assign retire_valid = ((|(done & head)) | (|head_match)) & ~action_write;
    assign retire_hit   = head_result[RULE_WIDTH];
    assign retire_rule  = head_result[RULE_WIDTH-1:0];
    assign retire_clear = retire_valid ? head : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head       <= SLOTS'(1);
            head_index <= '0;
            done       <= '0;
        end else begin
            if (retire_valid) begin
                head       <= {head[SLOTS-2:0], head[SLOTS-1]};
                head_index <= head_index + 1'b1;
            end
            done <= (done | written) & ~retire_clear;
        end
    end

    head_one_hot : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) head == (SLOTS'(1) << head_index));

    done_free : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        (written & done) == '0 && !(tag_valid && done[tag_slot]));

endmodule
