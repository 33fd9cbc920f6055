// ----------------------------------------------------------------------------
// acl_ring.sv    Register ring stop on the ring clock
// ----------------------------------------------------------------------------

module acl_ring
    import acl_pkg::*;
(
    input  logic                   ring_clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [15:0]            ring_in_data,
    input  logic                   ring_in_frame,
    output logic [15:0]            ring_out_data,
    output logic                   ring_out_frame,
    output logic                   write_request,
    output logic [1:0]             write_command,
    output logic [10:0]            write_address,
    output logic [63:0]            write_data,
    input  logic                   write_ack,
    output logic                   status_request,
    input  logic                   status_ack,
    input  logic [COUNTERS*32-1:0] snapshot
);

    logic [15:0]           in_data;
    logic                  in_frame;
    logic                  aligned;
    logic [2:0]            position;
    logic                  word_valid;
    logic                  header;
    logic [4:0]            hop;
    logic                  taken;
    logic [1:0]            command;
    logic                  take;
    logic                  busy;
    logic                  accept;
    logic                  refuse;
    logic                  read_start;
    logic                  frame_write;
    logic                  frame_read;
    logic [1:0]            frame_command;
    logic [2:0]            last_position;
    logic                  commit;
    logic                  write_pending;
    logic                  write_ack_seen;
    logic                  status_ack_seen;
    logic                  reading;
    logic                  shadow_load;
    logic [2:0]            status_index;
    logic [31:0]           shadow [COUNTERS];
    logic [31:0]           status_word;
    logic [15:0]           status_low;
    logic [15:0]           status_high;
    logic [15:0]           header_out;
    logic [15:0]           data_out;
    logic                  shadow_clk;

    // Ring port
    // The flag register is held high in reset, so that only a flag sampled
    // after the reset counts as the end of a frame.
    always_ff @(posedge ring_clk) begin
        if (!rst_n)
            in_frame <= 1'b1;
        else
            in_frame <= ring_in_frame;
    end

    always_ff @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // Frame alignment
    // After reset, words count only once the frame flag has been seen low,
    // so the tail of a frame cut by the reset is never taken as a header.
    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            aligned  <= 1'b0;
            position <= '0;
        end else begin
            if (!in_frame)
                aligned <= 1'b1;
            if (!in_frame)
                position <= '0;
            else if (position != 3'd7)
                position <= position + 1'b1;
        end
    end

    assign word_valid = aligned & in_frame;
    assign header     = word_valid && position == 3'd0;

    // Header
    assign hop        = in_data[15:11];
    assign taken      = in_data[10];
    assign command    = in_data[8:7];
    assign take       = header && hop == '0 && !taken;
    assign busy       = write_pending | write_request | write_ack_seen;
    assign accept     = take && command != COMMAND_STATUS && !busy;
    assign refuse     = take && command != COMMAND_STATUS && busy;
    assign read_start = take && command == COMMAND_STATUS;

    always_comb begin
        header_out = in_data;
        if (take)
            header_out[10] = 1'b1;
        else if (hop != '0)
            header_out[15:11] = hop - 1'b1;
        if (refuse)
            header_out[9] = 1'b1;
    end

    // Frame taken by this block
    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            frame_write <= 1'b0;
            frame_read  <= 1'b0;
        end else if (!in_frame) begin
            frame_write <= 1'b0;
            frame_read  <= 1'b0;
        end else if (header) begin
            frame_write <= accept;
            frame_read  <= read_start;
        end else if (commit) begin
            frame_write <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (header)
            frame_command <= command;
    end

    // Write words
    always_comb begin
        case (frame_command)
            COMMAND_DESCRIPTOR: last_position = 3'd3;
            COMMAND_CODE:       last_position = 3'd5;
            default:            last_position = 3'd4;
        endcase
    end

    assign commit = frame_write && word_valid && position == last_position;

    // Each word register is written only by an accepted write, and never
    // while the previous write is pending, which keeps it stable for the
    // core for as long as the request is high.
    for (genvar word = 1; word <= 5; word++) begin : g_word
        logic word_clk;

        acl_clock_gate u_gate (
            .clk         (ring_clk),
            .enable      (frame_write && word_valid && position == 3'(word)),
            .test_enable (scan_en),
            .clk_gated   (word_clk)
        );

        if (word == 1) begin : g_address
            always_ff @(posedge word_clk) begin
                write_command <= frame_command;
                write_address <= in_data[10:0];
            end
        end else begin : g_data
            logic [15:0] value;

            always_ff @(posedge word_clk) begin
                value <= in_data;
            end

            assign write_data[16*(word-2) +: 16] = value;
        end
    end

    // Write handshake
    acl_sync u_write_ack_sync (
        .clk      (ring_clk),
        .async_in (write_ack),
        .sync_out (write_ack_seen)
    );

    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_request <= 1'b0;
        end else if (write_request && write_ack_seen) begin
            write_pending <= 1'b0;
            write_request <= 1'b0;
        end else begin
            if (commit)
                write_pending <= 1'b1;
            if (write_pending && !write_ack_seen)
                write_request <= 1'b1;
        end
    end

    // Shadow handshake
    // The shadow is held from a taken read header through word 3, the last
    // word that carries the counter, so both halves come from one copy.
    // Words after word 3 and the idle word after a frame do not hold it, so
    // a long read frame delays no refresh beyond that of a minimal one.
    acl_sync u_status_ack_sync (
        .clk      (ring_clk),
        .async_in (status_ack),
        .sync_out (status_ack_seen)
    );

    assign reading     = (frame_read && in_frame && position <= 3'd3) || read_start;
    assign shadow_load = status_request & status_ack_seen & ~reading;

    always_ff @(posedge ring_clk) begin
        if (!rst_n)
            status_request <= 1'b0;
        else if (shadow_load)
            status_request <= 1'b0;
        else if (!status_ack_seen)
            status_request <= 1'b1;
    end

    acl_clock_gate u_shadow_gate (
        .clk         (ring_clk),
        .enable      (shadow_load),
        .test_enable (scan_en),
        .clk_gated   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        for (int index = 0; index < COUNTERS; index++)
            shadow[index] <= snapshot[32*index +: 32];
    end

    // Status answer
    always_ff @(posedge ring_clk) begin
        if (frame_read && word_valid && position == 3'd1)
            status_index <= in_data[2:0];
    end

    assign status_word = (status_index < 3'(COUNTERS)) ? shadow[status_index] : '0;
    assign status_low  = status_word[15:0];
    assign status_high = status_word[31:16];

    always_comb begin
        data_out = in_data;
        if (header)
            data_out = header_out;
        else if (frame_read && position == 3'd2)
            data_out = status_low;
        else if (frame_read && position == 3'd3)
            data_out = status_high;
    end

    // Forwarded word
    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            ring_out_frame <= 1'b0;
            ring_out_data  <= '0;
        end else begin
            ring_out_frame <= word_valid;
            ring_out_data  <= word_valid ? data_out : '0;
        end
    end

endmodule
