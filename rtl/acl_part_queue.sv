// ----------------------------------------------------------------------------
// acl_part_queue.sv    Request queue with bypass
// ----------------------------------------------------------------------------

module acl_part_queue
    import acl_part_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               scan_en,
    input  logic                               in_valid,
    input  logic [SLOT_WIDTH-1:0]              in_slot,
    input  logic [FIELDS-1:0][ADDR_WIDTH-1:0]  in_start,
    input  logic [FIELDS-1:0][COUNT_WIDTH-1:0] in_count,
    input  logic                               take,
    output logic                               head_valid,
    output logic [SLOT_WIDTH-1:0]              head_slot,
    output logic [FIELDS-1:0][ADDR_WIDTH-1:0]  head_start,
    output logic [FIELDS-1:0][COUNT_WIDTH-1:0] head_count,
    output logic                               head_empty
);

    // Checks hold from the first reset on, since before it registers keep
    // their power-up values. Only the checks read this flag, so synthesis
    // removes it.
    logic checks_on = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n)
            checks_on <= 1'b1;
    end

    logic [QUEUE_INDEX-1:0]                              read_pointer;
    logic [QUEUE_INDEX-1:0]                              write_pointer;
    logic [QUEUE_INDEX:0]                                used;
    logic                                                stored;
    logic                                                push;
    logic                                                pop;
    logic [QUEUE_DEPTH-1:0][SLOT_WIDTH-1:0]              entry_slot;
    logic [QUEUE_DEPTH-1:0][FIELDS-1:0][ADDR_WIDTH-1:0]  entry_start;
    logic [QUEUE_DEPTH-1:0][FIELDS-1:0][COUNT_WIDTH-1:0] entry_count;
    logic [FIELDS-1:0][COUNT_WIDTH-1:0]                  raw_count;
    logic [FIELDS-1:0]                                   count_zero;

    // A request passes straight through while the queue holds nothing
    assign stored     = used != '0;
    assign head_valid = stored | in_valid;
    assign push       = in_valid & (stored | !take);
    assign pop        = stored & take;

    // Pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            used          <= '0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
            if (push & !pop)
                used <= used + 1'b1;
            else if (pop & !push)
                used <= used - 1'b1;
        end
    end

    // Entries
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
        logic                               clk_entry;
        logic [SLOT_WIDTH-1:0]              slot_q;
        logic [FIELDS-1:0][ADDR_WIDTH-1:0]  start_q;
        logic [FIELDS-1:0][COUNT_WIDTH-1:0] count_q;

        acl_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (push & (write_pointer == QUEUE_INDEX'(e))),
            .test_enable (scan_en),
            .clk_gated   (clk_entry)
        );

        always_ff @(posedge clk_entry) begin
            slot_q  <= in_slot;
            start_q <= in_start;
            count_q <= in_count;
        end

        assign entry_slot[e]  = slot_q;
        assign entry_start[e] = start_q;
        assign entry_count[e] = count_q;
    end

    // Head
    assign head_slot  = stored ? entry_slot[read_pointer] : in_slot;
    assign head_start = stored ? entry_start[read_pointer] : in_start;
    assign raw_count  = stored ? entry_count[read_pointer] : in_count;

    // Counts above 512 act as 512, and any zero count empties the lookup
    for (genvar f = 0; f < FIELDS; f++) begin : g_count
        assign head_count[f] = raw_count[f][9] ? 10'd512 : raw_count[f];
        assign count_zero[f] = raw_count[f] == '0;
    end

    assign head_empty = |count_zero;

    // Checks
    a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push & !pop & (used == (QUEUE_INDEX + 1)'(QUEUE_DEPTH))));

endmodule
