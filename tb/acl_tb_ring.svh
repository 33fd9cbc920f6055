// ----------------------------------------------------------------------------
// acl_tb_ring.svh    Ring master, forwarded frames and status reads
// ----------------------------------------------------------------------------

    // Words of a whole frame, header included
    static function int frame_words(input int command);
        case (command)
            COMMAND_DESCRIPTOR: return 4;
            COMMAND_CODE:       return 6;
            COMMAND_ACTION:     return 5;
            default:            return 4;
        endcase
    endfunction

    static function logic [15:0] header(input int hop, input bit taken, input bit drop,
                                        input int command, input logic [6:0] reserved);
        return {hop[4:0], taken, drop, command[1:0], reserved};
    endfunction

    static function frame_t write_frame(input int command, input int address, input logic [63:0] data,
                                        input int hop, input bit taken, input logic [6:0] reserved);
        frame_t frame;

        frame          = '0;
        frame.length   = frame_words(command);
        frame.words[0] = header(hop, taken, 1'b0, command, reserved);
        case (command)
            COMMAND_DESCRIPTOR: begin
                frame.words[1] = {6'b0, address[9:0]};
                frame.words[2] = data[15:0];
                frame.words[3] = data[31:16];
            end
            COMMAND_CODE: begin
                frame.words[1] = {5'b0, address[10:0]};
                frame.words[2] = data[15:0];
                frame.words[3] = data[31:16];
                frame.words[4] = data[47:32];
                frame.words[5] = data[63:48];
            end
            default: begin
                frame.words[1] = {5'b0, address[10:0]};
                frame.words[2] = data[15:0];
                frame.words[3] = data[31:16];
                frame.words[4] = {9'b0, data[38:32]};
            end
        endcase
        return frame;
    endfunction

    static function frame_t status_frame(input int counter, input int hop, input bit taken,
                                         input logic [6:0] reserved);
        frame_t frame;

        frame          = '0;
        frame.length   = 4;
        frame.words[0] = header(hop, taken, 1'b0, COMMAND_STATUS, reserved);
        frame.words[1] = {13'b0, counter[2:0]};
        frame.words[2] = 16'hC0DE;
        frame.words[3] = 16'hF00D;
        return frame;
    endfunction

    // The header as the block forwards it
    static function frame_t forwarded(input frame_t sent, input bit drop);
        frame_t     out;
        logic [4:0] hop;

        out = sent;
        hop = sent.words[0][15:11];
        if (hop == 0 && !sent.words[0][10]) begin
            out.words[0][10] = 1'b1;
            if (drop)
                out.words[0][9] = 1'b1;
            out.status = sent.words[0][8:7] == 2'(COMMAND_STATUS);
        end else if (hop != 0) begin
            out.words[0][15:11] = hop - 5'd1;
        end
        return out;
    endfunction

    static function bit ring_outputs_reset();
        return ring_low_edges >= RESET_ACTS_EDGE
            || (ring_rst_n && ring_high_edges < RESET_ENDS_EDGE);
    endfunction

    // ------------------------------------------------------------------------
    // Ring clock processes
    // ------------------------------------------------------------------------
    // Core counts as seen at each ring edge, indexed by ring cycle
    static task ring_edge();
        if (snap_keys.size() == 0) begin
            snap_keys.push_back(0);
            snap_hits.push_back(0);
            snap_misses.push_back(0);
            snap_cycles.push_back(0);
            snap_writes.push_back(0);
            snap_drops.push_back(0);
        end

        ring_cycle++;
        if (!ring_rst_n) begin
            ring_low_edges++;
            ring_high_edges = 0;
        end else begin
            ring_high_edges++;
            ring_low_edges = 0;
        end
        snap_keys.push_back(keys_accepted);
        snap_hits.push_back(hits_returned);
        snap_misses.push_back(misses_returned);
        snap_cycles.push_back(cycles_out_of_reset);
        snap_writes.push_back(writes_committed);
        snap_drops.push_back(keys_dropped);
    endtask

    static task ring_mid_cycle();
        if (ring_low_edges == RESET_ACTS_EDGE) begin
            if (out_active)
                complete_frame(1'b1);
            forward_queue.delete();
            ring_judged = 1'b1;
        end

        if (ring_judged) begin
            if (ring_outputs_reset()) begin
                if (ring_out_frame !== 1'b0 || ring_out_data !== 16'h0000)
                    fail("ring outputs not idle in ring reset");
            end else begin
                if ($isunknown(ring_out_frame))
                    fail("unknown ring_out_frame after reset");
                if (!ring_out_frame && ring_out_data !== 16'h0000)
                    fail($sformatf("ring_out_data %h between frames", ring_out_data));
                if (ring_out_frame) begin
                    if ($isunknown(ring_out_data))
                        fail("unknown ring_out_data in a frame");
                    if (!out_active) begin
                        out_active = 1'b1;
                        out_frame  = '0;
                        out_edge   = ring_cycle;
                    end
                    if (out_frame.length >= MAX_FRAME_WORDS)
                        fail("forwarded frame longer than any frame sent");
                    out_frame.words[out_frame.length] = ring_out_data;
                    out_frame.length++;
                    last_ring_activity = ring_cycle;
                end else if (out_active) begin
                    complete_frame(!ring_rst_n);
                end
            end
            if (forward_queue.size() > 0 && ring_cycle - last_ring_activity > 100)
                fail($sformatf("frame %0d not forwarded", forward_queue[0].id));
        end

        drive_ring();
    endtask

    // A frame cut by a ring reset may end early
    static task complete_frame(input bit cut);
        frame_t expected;
        int     delay;

        out_active = 1'b0;
        if (forward_queue.size() == 0)
            fail($sformatf("unexpected frame at ring_out, header %h, %0d words", out_frame.words[0], out_frame.length));
        expected = forward_queue.pop_front();
        if (cut ? out_frame.length > expected.length : out_frame.length != expected.length)
            fail($sformatf("frame %0d forwarded with %0d words, sent with %0d", expected.id,
                           out_frame.length, expected.length));
        for (int position = 0; position < out_frame.length; position++) begin
            if (expected.status && (position == 2 || position == 3))
                continue;
            if (out_frame.words[position] !== expected.words[position])
                fail($sformatf("frame %0d word %0d forwarded as %h, expected %h", expected.id, position,
                               out_frame.words[position], expected.words[position]));
        end
        delay = int'(out_edge - frame_sent_edge[expected.id]);
        if (delay != RING_FORWARD_CYCLES)
            fail($sformatf("frame %0d forwarded %0d ring cycles after it was sampled, expected %0d",
                           expected.id, delay, RING_FORWARD_CYCLES));
        if (expected.status && out_frame.length >= 4)
            status_value[expected.id] = {out_frame.words[3], out_frame.words[2]};
        frame_seen[expected.id] = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Ring master
    // ------------------------------------------------------------------------
    static task drive_ring();
        ring_word_t word;

        if (ring_queue.size() == 0) begin
            ring_in_frame = 1'b0;
            ring_in_data  = 16'(next_random());
            return;
        end
        word = ring_queue.pop_front();
        case (word.control)
            CONTROL_RING_ASSERT:  ring_rst_n = 1'b0;
            CONTROL_RING_RELEASE: ring_rst_n = 1'b1;
            CONTROL_CORE_ASSERT:  rst_n      = 1'b0;
            default: ;
        endcase
        ring_in_frame = word.frame;
        ring_in_data  = word.data;
        if (word.id >= 0 && word.position == 0)
            frame_sent_edge[word.id] = ring_cycle + 1;
        if (word.commit)
            writes_committed++;
        ring_words_driven++;
        last_ring_activity = ring_cycle;
    endtask

    static task ring_word(input bit frame, input logic [15:0] data, input int id,
                          input int position, input bit commit);
        ring_queue.push_back('{frame: frame, data: data, id: id, position: position, commit: commit,
                               control: CONTROL_NONE});
        ring_words_queued++;
        last_ring_activity = ring_cycle;
    endtask

    // Words are numbered from zero in the order queued
    static task ring_control_at(input longint number, input int control);
        ring_word_t word;
        int         place;

        if (number < ring_words_driven || number >= ring_words_queued)
            fail($sformatf("bench: ring word %0d is not waiting to be driven", number));
        place             = int'(number - ring_words_driven);
        word              = ring_queue[place];
        word.control      = control;
        ring_queue[place] = word;
    endtask

    static task ring_idle(input int count);
        repeat (count)
            ring_word(1'b0, 16'(next_random()), -1, 0, 1'b0);
    endtask

    // Queues a frame, its end word and a gap. taken_write says that the write
    // is expected to reach the core; forward says that the frame comes back.
    static task ring_send(inout frame_t frame, input bit forward, input bit drop,
                          input bit taken_write, input int gap);
        int needed;

        frame.id = next_frame_id++;
        needed   = frame_words(int'(frame.words[0][8:7]));
        for (int position = 0; position < frame.length; position++)
            ring_word(1'b1, frame.words[position], frame.id, position,
                      taken_write && position == needed - 1);
        ring_idle(1 + gap);
        if (forward)
            forward_queue.push_back(forwarded(frame, drop));
    endtask

    static task ring_wait_words(input longint count);
        while (ring_words_driven < count)
            @(negedge ring_clk);
    endtask

    static task ring_flush();
        while (ring_queue.size() > 0 || forward_queue.size() > 0 || out_active)
            @(negedge ring_clk);
    endtask

    static task ring_cycles(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    // A write that the block takes, spaced so that it completes
    static task ring_write(input int command, input int address, input logic [63:0] data);
        frame_t frame;

        frame = write_frame(command, address, data, 0, 1'b0, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b0, 1'b1, WRITE_GAP);
    endtask

    // ------------------------------------------------------------------------
    // Status reads
    // ------------------------------------------------------------------------
    static task read_status(input int counter, output logic [31:0] value, output longint header_edge);
        frame_t frame;

        frame = status_frame(counter, 0, 1'b0, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b0, 1'b0, 1);
        while (!frame_seen.exists(frame.id))
            @(negedge ring_clk);
        value       = status_value[frame.id];
        header_edge = frame_sent_edge[frame.id];
    endtask

    // The copy read must lie between the counts at the oldest allowed refresh
    // and at the header, so a torn or stale read falls outside.
    static task check_status(input int counter, input logic [31:0] value, input longint header_edge);
        longint low;
        longint high;
        longint first;
        longint last;

        first = header_edge - STATUS_AGE_LIMIT;
        last  = header_edge + 1;
        if (first < 0)
            first = 0;
        if (last >= snap_keys.size())
            last = snap_keys.size() - 1;
        low  = 64'h7FFF_FFFF_FFFF_FFFF;
        high = 0;
        for (longint sample = first; sample <= last; sample++) begin
            longint count;
            case (counter)
                0:       count = snap_keys[sample];
                1:       count = snap_hits[sample];
                2:       count = snap_misses[sample];
                3:       count = snap_writes[sample];
                6:       count = snap_drops[sample];
                default: count = snap_cycles[sample];
            endcase
            if (count < low)
                low = count;
            if (count > high)
                high = count;
        end

        case (counter)
            0, 1, 2, 3, 6: begin
                if (counter == 3 && !writes_exact)
                    return;
                if (value < low || value > high)
                    fail($sformatf("status counter %0d read %0d, expected %0d to %0d", counter, value, low, high));
            end
            4: begin
                if (value > high)
                    fail($sformatf("status counter 4 read %0d, more than the %0d cycles out of reset", value, high));
            end
            5: begin
                if (value + 4 < low || value > high + 4)
                    fail($sformatf("status counter 5 read %0d, expected %0d to %0d", value, low, high));
            end
            default: begin
                if (value != 0)
                    fail($sformatf("reserved status counter %0d read %h", counter, value));
            end
        endcase
    endtask

    static task status_check(input int counter);
        logic [31:0] value;
        longint      header_edge;

        read_status(counter, value, header_edge);
        check_status(counter, value, header_edge);
    endtask

    // Reads of the cycle counter sent back to back across the carry of its
    // low half into the high half, so that every ring edge near the carry
    // lies in a read frame. Words 2 and 3 of one read are sampled on either
    // side of the carry, so a copy that changed between them would be read
    // as 0x0001FFxx or 0x000000xx.
    static task status_reads_across_carry(input longint carry);
        localparam int AROUND = 12;                        // reads before and after
        localparam int PERIOD = 4 + STATUS_GAP;            // header, three words, idle
        frame_t      frame;
        int          first_id;
        longint      edge_now;
        longint      carry_edge;
        longint      header_edge;
        real         carry_time;
        logic [31:0] value;
        logic [31:0] previous;
        bit          below;
        bit          above;

        ring_flush();
        while (cycles_out_of_reset < carry - 2 * AROUND * PERIOD * int'(RING_PERIOD_NS / core_period_ns))
            core_cycles(1);

        // The first word queued now is sampled at edge_now + 1
        @(posedge ring_clk);
        #0.1;
        edge_now   = ring_cycle;
        carry_time = $realtime + (real'(carry - cycles_out_of_reset) - 0.5) * core_period_ns;
        carry_edge = edge_now + longint'($floor((carry_time - $realtime + 0.1) / RING_PERIOD_NS));
        header_edge = carry_edge - 2 - AROUND * PERIOD;
        if (header_edge <= edge_now)
            fail("bench: the reads across the carry start too late");
        ring_idle(int'(header_edge - edge_now - 1));
        first_id = next_frame_id;
        for (int read = 0; read < 2 * AROUND + 1; read++) begin
            frame = status_frame(5, 0, 1'b0, 7'(next_random()));
            ring_send(frame, 1'b1, 1'b0, 1'b0, STATUS_GAP - 1);
        end
        ring_flush();

        if (frame_sent_edge[first_id + AROUND] != carry_edge - 2)
            fail($sformatf("bench: the read across the carry has its header at edge %0d, not %0d",
                           frame_sent_edge[first_id + AROUND], carry_edge - 2));
        below    = 1'b0;
        above    = 1'b0;
        previous = '0;
        for (int id = first_id; id < next_frame_id; id++) begin
            value = status_value[id];
            check_status(5, value, frame_sent_edge[id]);
            if (value < previous)
                fail($sformatf("status counter 5 read %0d after %0d", value, previous));
            previous = value;
            if (value < 32'(carry))
                below = 1'b1;
            else
                above = 1'b1;
        end
        if (!below || !above)
            fail("the cycle counter was not read on both sides of its carry");
    endtask

    // All counters, once the block is idle
    static task status_check_all();
        ring_cycles(STATUS_AGE_LIMIT + 2);
        for (int counter = 0; counter < 8; counter++) begin
            status_check(counter);
            ring_idle(STATUS_GAP);
        end
    endtask
