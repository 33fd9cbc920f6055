// ----------------------------------------------------------------------------
// acl_status_counters_check.sv    Status counters and snapshot against events
// ----------------------------------------------------------------------------

// The proof starts from a free state, so each check compares the unit's
// registers with copies taken one and two cycles earlier.
module acl_status_counters_check
    import acl_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                key_accepted,
    input  logic                key_dropped,
    input  logic                result_hit,
    input  logic                result_miss,
    input  logic                write_done,
    input  logic                dispatch_stall,
    input  logic                status_request,
    output logic [COUNTERS-1:0] counter_wrong,
    output logic                snapshot_wrong
);

    logic                      status_ack;
    logic [COUNTERS*32-1:0]    snapshot;
    logic [COUNTERS-1:0][31:0] counter;
    logic                      capture;

    acl_status u_status (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .key_accepted   (key_accepted),
        .key_dropped    (key_dropped),
        .result_hit     (result_hit),
        .result_miss    (result_miss),
        .write_done     (write_done),
        .dispatch_stall (dispatch_stall),
        .status_request (status_request),
        .status_ack     (status_ack),
        .snapshot       (snapshot)
    );

    // Unit state under check
    assign counter = u_status.counter;
    assign capture = (u_status.request & ~status_ack) | scan_en;

    // Events in counter order
    logic [COUNTERS-1:0] event_now;

    assign event_now[0] = key_accepted;
    assign event_now[1] = result_hit;
    assign event_now[2] = result_miss;
    assign event_now[3] = write_done;
    assign event_now[4] = dispatch_stall;
    assign event_now[5] = 1'b1;
    assign event_now[6] = key_dropped;

    // Earlier cycles
    logic [COUNTERS-1:0]       event_registered;
    logic [COUNTERS-1:0]       event_before;
    logic                      reset_before;
    logic [COUNTERS-1:0][31:0] counter_before;
    logic [COUNTERS*32-1:0]    snapshot_before;
    logic                      capture_before;

    always_ff @(posedge clk) begin
        event_registered <= rst_n ? event_now : '0;
        event_before     <= event_registered;
        reset_before     <= !rst_n;
        counter_before   <= counter;
        snapshot_before  <= snapshot;
        capture_before   <= capture;
    end

    // Checks
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        assign counter_wrong[index] = counter[index] != (reset_before ? 32'd0
                                    : counter_before[index] + 32'(event_before[index]));
    end

    assign snapshot_wrong = snapshot != (capture_before ? counter_before : snapshot_before);

endmodule
