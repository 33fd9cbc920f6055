// ----------------------------------------------------------------------------
// acl_status.sv    Status counters and their snapshot for the ring
// ----------------------------------------------------------------------------

module acl_status
    import acl_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   key_accepted,
    input  logic                   key_dropped,
    input  logic                   result_hit,
    input  logic                   result_miss,
    input  logic                   write_done,
    input  logic                   dispatch_stall,
    input  logic                   status_request,
    output logic                   status_ack,
    output logic [COUNTERS*32-1:0] snapshot
);

    logic [COUNTERS-1:0]       event_now;
    logic [COUNTERS-1:0]       event_seen;
    logic [COUNTERS-1:0][31:0] counter;
    logic                      request;
    logic                      capture;
    logic                      snapshot_clk;

    // Counted events, in counter order
    assign event_now = {key_dropped, 1'b1, dispatch_stall, write_done, result_miss, result_hit, key_accepted};

    always_ff @(posedge clk) begin
        if (!rst_n)
            event_seen <= '0;
        else
            event_seen <= event_now;
    end

    // Counters
    always_ff @(posedge clk) begin
        for (int index = 0; index < COUNTERS; index++) begin
            if (!rst_n)
                counter[index] <= '0;
            else
                counter[index] <= counter[index] + event_seen[index];
        end
    end

    // Snapshot handshake
    acl_sync u_request_sync (
        .clk      (clk),
        .async_in (status_request),
        .sync_out (request)
    );

    assign capture = request & ~status_ack;

    // The acknowledge has no reset, so that a core reset never takes it
    // down while the ring still requests. Cleared by the reset, it let the
    // core take a new copy while the ring was loading the old one (design
    // review, finding B1).
    always_ff @(posedge clk) begin
        if (capture)
            status_ack <= 1'b1;
        else if (!request)
            status_ack <= 1'b0;
    end

    // Four-phase handshake: the acknowledge falls only after the request.
    // Checks hold from the first reset on.
    logic checks_on = 1'b0;
    logic ack_was;
    always_ff @(posedge clk) begin
        if (!rst_n)
            checks_on <= 1'b1;
        ack_was <= status_ack;
    end

    ack_after_request : assert property (@(posedge clk) disable iff (!checks_on)
        !(ack_was && !status_ack && request));

    // The snapshot changes only on a new request, after the ring side has
    // taken the previous copy and dropped its request.
    acl_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .clk_gated   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        snapshot <= counter;
    end

endmodule
