// ----------------------------------------------------------------------------
// eco_logic.v    Added logic of functional change 1, for the ECO
// ----------------------------------------------------------------------------
// Inputs are nets of the released layout. A register is read from its QN
// pin, since the kit's scan flops have no Q. Where the released logic
// already forms a term, the D net of a register whose next state is that
// term is tapped: core_reset_n is the D of u_status.event_seen[5] (the
// cycle event, so its next state is the core reset alone), pop_next the D
// of u_dispatch.allocate_valid (pop, cleared in reset), forward_next the D
// of u_ring.ring_out_frame (a valid ring word, cleared in ring reset) and
// data_next the D of u_ring.ring_out_data. data_next_eco replaces the last
// at its flops. The released read select returns 0 for counter 6, so the
// new word is ORed in as an added term.

module acl_top_eco1_logic (
    input  wire        clk,
    input  wire        snapshot_clk,
    input  wire        shadow_clk,
    input  wire        scan_enable,
    input  wire        scan_input,
    input  wire        core_reset_n,
    input  wire        pop_next,
    input  wire        port_valid_n,
    input  wire        held_valid_n,
    input  wire [3:0]  fill_n,
    input  wire        forward_next,
    input  wire        frame_read_n,
    input  wire [2:0]  position_n,
    input  wire [2:0]  status_index_n,
    input  wire [15:0] data_next,
    output wire [15:0] data_next_eco
);

    wire        port_valid;
    wire        held_valid;
    wire        empty;
    wire        full;
    wire        bypass;
    wire        reload;
    wire        take_stored;
    wire        take_port;
    wire        push;
    wire        dropped;
    wire        event_next;
    wire        event_n;
    wire [31:0] counter_n;
    wire [31:0] counter;
    wire [31:0] counter_next;
    wire [31:0] carry;
    wire [31:0] snapshot_n;
    wire [31:0] shadow_n;
    wire        reading_drops;
    wire        low_half;
    wire        high_half;

    // Drop event
    // The ingress's own terms, so that the event equals the RTL's in every
    // state, unreachable ones included. In reachable states it is a key at
    // the port with the head held, storage full and no pop.
    assign port_valid  = ~port_valid_n;
    assign held_valid  = ~held_valid_n;
    assign empty       = (fill_n == 4'b1111);
    assign full        = (fill_n == 4'b0000);
    assign bypass      = pop_next & ~held_valid;
    assign reload      = pop_next | ~held_valid;
    assign take_stored = held_valid & pop_next & ~empty;
    assign take_port   = port_valid & ~bypass & reload & empty;
    assign push        = port_valid & held_valid & ~take_port & (~full | take_stored);
    assign dropped     = port_valid & ~(bypass | take_port | push);
    assign event_next  = core_reset_n & dropped;

    SDFHx1_ASAP7_75t_L u_event (
        .CLK (clk),
        .D   (event_next),
        .SE  (scan_enable),
        .SI  (scan_input),
        .QN  (event_n)
    );

    // Counter 6
    // Each bit's carry is the AND of the bits below it, so that the mapper
    // builds trees; the adder's ripple form missed setup by 498.6 ps at SS.
    assign counter = ~counter_n;

    genvar carry_index;
    generate
        for (carry_index = 0; carry_index < 32; carry_index = carry_index + 1) begin : g_carry
            if (carry_index == 0) begin : g_first
                assign carry[carry_index] = ~event_n;
            end else begin : g_next
                assign carry[carry_index] = ~event_n & (&counter[carry_index-1:0]);
            end
        end
    endgenerate

    assign counter_next = core_reset_n ? (counter ^ carry) : 32'b0;

    // Counter, snapshot and shadow flops
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
            SDFHx1_ASAP7_75t_L u_counter (
                .CLK (clk),
                .D   (counter_next[bit_index]),
                .SE  (scan_enable),
                .SI  (scan_input),
                .QN  (counter_n[bit_index])
            );

            SDFHx1_ASAP7_75t_L u_snapshot (
                .CLK (snapshot_clk),
                .D   (counter[bit_index]),
                .SE  (scan_enable),
                .SI  (scan_input),
                .QN  (snapshot_n[bit_index])
            );

            SDFHx1_ASAP7_75t_L u_shadow (
                .CLK (shadow_clk),
                .D   (~snapshot_n[bit_index]),
                .SE  (scan_enable),
                .SI  (scan_input),
                .QN  (shadow_n[bit_index])
            );
        end
    endgenerate

    // Read select term
    assign reading_drops = forward_next & ~frame_read_n & (status_index_n == 3'b001);
    assign low_half      = reading_drops & (position_n == 3'b101);
    assign high_half     = reading_drops & (position_n == 3'b100);

    assign data_next_eco = data_next | ({16{low_half}} & ~shadow_n[15:0]) | ({16{high_half}} & ~shadow_n[31:16]);

endmodule
