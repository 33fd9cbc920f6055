// ----------------------------------------------------------------------------
// acl_dispatch.sv    Slot and credit reservation, partition requests
// ----------------------------------------------------------------------------

module acl_dispatch
    import acl_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   head_valid,
    input  logic [15:0]            head_tag,
    input  logic                   descriptor_write,
    input  logic [PARTITIONS-1:0]  response_valid,
    input  logic                   retired,
    input  logic [FIELDS-1:0][8:0] start,
    input  logic [FIELDS-1:0][9:0] count,
    output logic                   pop,
    output logic                   dispatch_stall,
    output logic                   allocate_valid,
    output logic [SLOT_WIDTH-1:0]  allocate_slot,
    output logic [15:0]            allocate_tag,
    output logic [PARTITIONS-1:0]  req_valid,
    output logic [SLOT_WIDTH-1:0]  req_slot,
    output logic [FIELDS*9-1:0]    req_start,
    output logic [FIELDS*10-1:0]   req_count
);

    // Checks hold from the first reset on, since before it registers keep
    // their power-up values. Only the checks read this flag, so synthesis
    // removes it.
    logic checks_on = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n)
            checks_on <= 1'b1;
    end

    logic [PARTITIONS-1:0][CREDIT_WIDTH-1:0] credit;
    logic [SLOT_WIDTH:0]                     occupancy;
    logic [SLOT_WIDTH-1:0]                   tail;
    logic                                    low_index;
    logic                                    high_index;
    logic [CREDIT_WIDTH-1:0]                 low_best;
    logic [CREDIT_WIDTH-1:0]                 high_best;
    logic                                    any_credit;
    logic [1:0]                              choice;
    logic [1:0]                              stage1_partition;
    logic                                    stage2_valid;
    logic [SLOT_WIDTH-1:0]                   stage2_slot;
    logic [1:0]                              stage2_partition;
    logic                                    request_clk;

    // Least-loaded partition, lowest index on a tie
    assign low_index  = credit[1] > credit[0];
    assign low_best   = low_index ? credit[1] : credit[0];
    assign high_index = credit[3] > credit[2];
    assign high_best  = high_index ? credit[3] : credit[2];
    assign choice     = (high_best > low_best) ? {1'b1, high_index} : {1'b0, low_index};
    assign any_credit = (credit[0] != '0) | (credit[1] != '0) | (credit[2] != '0) | (credit[3] != '0);

    // Pop decision
    // A key leaves the FIFO only with its reorder slot and partition credit
    // reserved here, so the descriptor pipeline behind it never stalls.
    assign pop            = head_valid & ~descriptor_write & ~occupancy[SLOT_WIDTH] & any_credit;
    assign dispatch_stall = head_valid & (occupancy[SLOT_WIDTH] | ~any_credit);

    // Credits
    for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_credit
        logic spent;

        assign spent = pop && choice == 2'(partition);

        always_ff @(posedge clk) begin
            if (!rst_n)
                credit[partition] <= CREDIT_WIDTH'(CREDITS);
            else
                credit[partition] <= credit[partition] + response_valid[partition] - spent;
        end

        credit_kept : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
            !(spent && credit[partition] == '0) &&
            !(response_valid[partition] && !spent && credit[partition] == CREDIT_WIDTH'(CREDITS)));
    end

    // Reorder slots, allocated in arrival order
    // The retire count arrives a cycle late, which only delays the reuse of
    // a slot.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail      <= '0;
            occupancy <= '0;
        end else begin
            tail      <= tail + pop;
            occupancy <= occupancy + pop - retired;
        end
    end

    // Stage 1, descriptor memories read
    always_ff @(posedge clk) begin
        if (!rst_n)
            allocate_valid <= 1'b0;
        else
            allocate_valid <= pop;
    end

    always_ff @(posedge clk) begin
        allocate_slot    <= tail;
        allocate_tag     <= head_tag;
        stage1_partition <= choice;
    end

    // Stage 2, descriptors registered
    always_ff @(posedge clk) begin
        if (!rst_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= allocate_valid;
    end

    always_ff @(posedge clk) begin
        stage2_slot      <= allocate_slot;
        stage2_partition <= stage1_partition;
    end

    // Stage 3, request registered
    always_ff @(posedge clk) begin
        if (!rst_n)
            req_valid <= '0;
        else
            req_valid <= {PARTITIONS{stage2_valid}} & (PARTITIONS'(1) << stage2_partition);
    end

    acl_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .clk_gated   (request_clk)
    );

    // Counts above 512 are taken as 512
    always_ff @(posedge request_clk) begin
        req_slot <= stage2_slot;
        for (int field = 0; field < FIELDS; field++) begin
            req_start[9*field +: 9]   <= start[field];
            req_count[10*field +: 10] <= (count[field] > 10'd512) ? 10'd512 : count[field];
        end
    end

endmodule
