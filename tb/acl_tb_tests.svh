// ----------------------------------------------------------------------------
// acl_tb_tests.svh    Runs of the bench
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------
    static task run();
        string test;

        if (!$value$plusargs("test=%s", test))
            fail("no +test given");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        random_state = 32'h9E37_79B9 ^ seed;
        $display("BENCH test %s, seed %0d, core period %0.3f ns", test, seed, core_period_ns);

        initial_reset();

        case (test)
            "workload":   test_workload();
            "latency":    test_latency();
            "random":     test_random();
            "ring":       test_ring();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "config":     test_config();
            "edges":      test_edges();
            "reorder":    test_reorder();
            "review":     test_review();
            default:      fail($sformatf("unknown test %s", test));
        endcase

        final_checks();
        $display("BENCH PASS");
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    static task wait_credit_burst();
        while (!rst_n || core_low_edges > 0 || burst_armed)
            @(negedge clk);
    endtask

    // Both resets from time zero, released one domain after the other
    static task initial_reset();
        #0.2;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        ring_cycles(8);
        ring_rst_n = 1'b1;
        core_cycles(12);
        rst_n = 1'b1;
        wait_credit_burst();
        ring_cycles(RESET_ENDS_EDGE + 2);
    endtask

    // Keys driven in reset are ignored and never answered. They run on to the
    // fourth edge after the release, which the reset still covers.
    static task core_reset(input int length, input bit keys_in_reset);
        @(negedge clk);
        rst_n = 1'b0;
        while (core_low_edges < RESET_ACTS_EDGE)
            @(negedge clk);
        if (keys_in_reset) begin
            for (int index = 0; index < length + RESET_ENDS_EDGE; index++)
                key_queue.push_front('{key: {32'(next_random()), 16'hDEAD}, result: '0, steps: 0, gap: 0,
                                       drain: 1'b0, no_credit: 1'b1, index: -1});
            head_wait = 0;
        end
        while (core_low_edges < length)
            @(negedge clk);
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Checks shared by the runs
    // ------------------------------------------------------------------------
    static task final_checks();
        wait_results();
        ring_flush();
        core_cycles(40);
        if (key_queue.size() > 0 || expect_queue.size() > 0)
            fail("keys left outstanding at the end");
        if (credits != CREDITS)
            fail($sformatf("%0d credits held once idle, expected all %0d", credits, CREDITS));
        $display("BENCH summary: %0d keys, %0d results, %0d discarded by reset, %0d frames, peak %0d keys in flight",
                 keys_sent, results_seen, results_discarded, next_frame_id, peak_in_flight);
    endtask

    // A key of the case, sent again under a new tag
    static function logic [47:0] retagged_key(input int index, input logic [15:0] tag);
        return {case_keys[index][47:16], tag};
    endfunction

    static function logic [66:0] retagged_result(input int index, input logic [15:0] tag);
        return {case_expect[index][66:16], tag};
    endfunction

    // ------------------------------------------------------------------------
    // workload: sustained throughput
    // ------------------------------------------------------------------------
    static task test_workload();
        int  first;
        int  last;
        real rate;

        load_case("workload");
        for (int phase = 0; phase < case_phases; phase++) begin
            case_write_phase(phase);
            case_key_phase(phase, PACE_FULL, 0);
        end

        // Results of keys 200 to 1,200 of the stream, after the warm-up
        first = phase_key_first[case_phases - 1] + 200;
        last  = phase_key_first[case_phases - 1] + 1200;
        if (phase_key_count[case_phases - 1] <= 1200)
            fail("workload: fewer than 1,201 keys in the stream");
        rate  = results_per_cycle(first, last);
        if (rate <= 0.0)
            fail("workload: no results in the measurement window");
        $display("FIGURE keys_per_cycle %0.4f", rate);
        $display("BENCH workload window from %0.1f ns to %0.1f ns", real'(result_cycle_of[first]) * core_period_ns,
                 real'(result_cycle_of[last]) * core_period_ns);
        status_check_all();
    endtask

    // ------------------------------------------------------------------------
    // latency: one key at a time, then the decode case in groups
    // ------------------------------------------------------------------------
    // The decode case sends each of its lookups of one or two steps to every
    // partition, which meet no other traffic and so keep the latency of
    // their steps.
    static task test_latency();
        check_latency = 1'b1;
        run_case("latency", PACE_SINGLE);
        run_case("decode", PACE_GROUPS);
        check_latency = 1'b0;
        $display("FIGURE uncontended_latency_cycles %0d", max_latency);
        status_check_all();
    endtask

    // ------------------------------------------------------------------------
    // random: random pacing, with status reads among the keys
    // ------------------------------------------------------------------------
    static task test_random();
        load_case(seed == 2 ? "random2" : "random1");
        for (int phase = 0; phase < case_phases; phase++) begin
            case_write_phase(phase);
            fork
                case_key_phase(phase, PACE_RANDOM, 0);
                begin
                    core_cycles(4);
                    while (key_queue.size() > 0) begin
                        status_check(random_below(6));
                        ring_idle(STATUS_GAP + random_below(12));
                    end
                end
            join
        end
        status_check_all();
    endtask

    // ------------------------------------------------------------------------
    // config: writes of the next phase during the keys of this one
    // ------------------------------------------------------------------------
    static task test_config();
        int spread;

        load_case("config");
        case_write_phase(0);
        for (int phase = 0; phase < case_phases; phase++) begin
            spread = 0;
            if (phase + 1 < case_phases)
                spread = int'(real'(write_phase_ring_cycles(phase + 1)) * RING_PERIOD_NS / core_period_ns);
            fork
                case_key_phase(phase, PACE_SPREAD, spread);
                if (phase + 1 < case_phases)
                    case_write_phase(phase + 1);
            join
        end

        // The keys of the last two phases again, back to back, so that every
        // context of every partition holds a lookup of several steps while
        // the others advance. The last phase's writes touch none of them.
        for (int round = 0; round < 2; round++)
            for (int index = phase_key_first[case_phases - 2]; index < case_key_total; index++)
                queue_key(case_keys[index][47:0], case_expect[index][66:0], int'(case_steps[index][31:0]), 0, 1'b0,
                          -1);
        wait_results();
        $display("BENCH config: peak %0d keys in flight", peak_in_flight);
        status_check_all();
    endtask

    // ------------------------------------------------------------------------
    // edges: the edge case, then a full ingress FIFO with every context busy
    // ------------------------------------------------------------------------
    // Long lookups sent back to back fill every partition to its credit limit,
    // which the reorder buffer's 64 slots do not bound here, so the ingress
    // FIFO fills only once every context and request queue is taken.
    static task test_edges();
        int phase;
        int longest;
        int shortest;

        run_case("edges", PACE_RANDOM);

        phase    = case_phases - 1;
        longest  = phase_key_first[phase];
        shortest = phase_key_first[phase];
        for (int index = phase_key_first[phase]; index < phase_key_first[phase] + phase_key_count[phase]; index++) begin
            if (case_steps[index][31:0] > case_steps[longest][31:0])
                longest = index;
            if (case_steps[index][31:0] < case_steps[shortest][31:0])
                shortest = index;
        end
        if (case_steps[longest][31:0] < 2 * OVERFLOW_AFTER)
            fail($sformatf("edges: the last phase's longest key takes %0d steps, too few to hold the FIFO full",
                           case_steps[longest][31:0]));

        // While the FIFO is full, a key without a credit in every cycle. One
        // that arrives as a key leaves takes its place, and the others get no
        // result and no credit.
        max_credit_starved = 0;
        overflow_template  = '{key: retagged_key(shortest, 16'h0000), result: retagged_result(shortest, 16'h0000),
                               steps: int'(case_steps[shortest][31:0]), gap: 0, drain: 1'b0, no_credit: 1'b0,
                               index: -1};
        overflow_armed     = 1'b1;
        for (int count = 0; count < REORDER_SLOTS - CREDITS; count++) begin
            next_tag++;
            queue_key(retagged_key(longest, next_tag), retagged_result(longest, next_tag),
                      int'(case_steps[longest][31:0]), 0, 1'b0, -1);
        end
        for (int count = 0; count < CREDITS; count++) begin
            next_tag++;
            queue_key(retagged_key(shortest, next_tag), retagged_result(shortest, next_tag),
                      int'(case_steps[shortest][31:0]), 0, 1'b0, -1);
        end
        wait_results();
        if (max_credit_starved < CREDITS)
            fail($sformatf("edges: the ingress FIFO was full for %0d cycles at most", max_credit_starved));
        if (overflow_replacing < OVERFLOW_TAKEN || overflow_dropped == 0)
            fail($sformatf("edges: %0d keys without credits, %0d dropped, %0d in a leaving key's place",
                           overflow_offers, overflow_dropped, overflow_replacing));
        $display("BENCH edges: ingress FIFO full for %0d cycles, peak %0d keys in flight", max_credit_starved,
                 peak_in_flight);
        $display("BENCH edges: %0d keys without credits, %0d dropped, %0d in a leaving key's place, %0d with room",
                 overflow_offers, overflow_dropped, overflow_replacing, overflow_roomy);
        status_check_all();
    endtask

    // ------------------------------------------------------------------------
    // reorder: a recurring long lookup fills the reorder buffer
    // ------------------------------------------------------------------------
    static task test_reorder();
        logic [31:0] stalls;
        longint      header_edge;

        // No key is sent before this case's keys, so status counter 4 holds
        // exactly the stalls that the bench sees.
        max_credit_starved = 0;
        stall_counting     = 1'b1;
        run_case("reorder", PACE_FULL);
        if (max_credit_starved < CREDITS)
            fail($sformatf("reorder: the ingress FIFO was full for %0d cycles at most", max_credit_starved));
        status_check_all();
        read_status(4, stalls, header_edge);
        if (stalls == 0 || stalls != stall_expected)
            fail($sformatf("reorder: %0d dispatch stall cycles counted, %0d seen at the pins", stalls,
                           stall_expected));
        $display("BENCH reorder: peak %0d keys in flight, %0d dispatch stall cycles", peak_in_flight, stalls);
    endtask

    // ------------------------------------------------------------------------
    // review: cases of the design review, and one-step keys at full rate
    // ------------------------------------------------------------------------
    static task test_review();
        int checked;
        int run_first;
        int run_length;
        int length;
        int first;

        checked = 0;
        load_case("review");
        for (int phase = 0; phase < case_phases; phase++) begin
            case_write_phase(phase);

            // Longest run of one-step keys, sent after the others drain
            run_first  = -1;
            run_length = 0;
            length     = 0;
            first      = phase_key_first[phase];
            for (int index = first; index < first + phase_key_count[phase]; index++) begin
                length = case_steps[index][31:0] == 1 ? length + 1 : 0;
                if (length > run_length) begin
                    run_length = length;
                    run_first  = index - length + 1;
                end
            end

            for (int index = first; index < first + phase_key_count[phase]; index++)
                queue_key(case_keys[index][47:0], case_expect[index][66:0], int'(case_steps[index][31:0]), 0,
                          run_length >= ONE_STEP_RUN && index == run_first, index);
            wait_results();

            if (run_length >= ONE_STEP_RUN) begin
                for (int index = run_first + 1; index < run_first + run_length; index++)
                    if (result_cycle_of[index] != result_cycle_of[index - 1] + 1)
                        fail($sformatf("review: one-step key %0d returned %0d cycles after the one before",
                                       index, result_cycle_of[index] - result_cycle_of[index - 1]));
                $display("BENCH review: %0d one-step keys returned one per cycle", run_length);
                checked++;
            end
        end
        if (checked == 0)
            fail($sformatf("review: no phase has %0d one-step keys in a row", ONE_STEP_RUN));
        status_check_all();
    endtask

    // ------------------------------------------------------------------------
    // ring: headers, taken and drop marks, short frames, status reads
    // ------------------------------------------------------------------------
    // Frames that this block must not take, each of which would change a result
    static task ring_frames_not_taken(input int hop, input bit taken);
        frame_t frame;

        frame = write_frame(COMMAND_DESCRIPTOR, 0 * 256 + int'(LABEL_A), {32'b0, descriptor_word(60, 0)}, hop,
                            taken, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b0, 1'b0, 1);
        frame = write_frame(COMMAND_CODE, 1 * 512 + 500, literal_code(3, 32'h0000_0020), hop, taken, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b0, 1'b0, 1);
        frame = write_frame(COMMAND_ACTION, 32, {25'b0, 7'h55, 32'h1234_5678}, hop, taken, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b0, 1'b0, 1);
        frame = status_frame(5, hop, taken, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b0, 1'b0, 1);
    endtask

    static task test_ring();
        frame_t      frame;
        logic [63:0] code;
        logic [38:0] action;
        int          needed;

        // Writes of each kind taken by this block
        own_table_setup();
        own_check_lookups();
        status_check_all();

        // Frames for later blocks, and frames already taken
        ring_frames_not_taken(1, 1'b0);
        ring_frames_not_taken(2, 1'b0);
        ring_frames_not_taken(9, 1'b1);
        ring_frames_not_taken(31, 1'b0);
        ring_frames_not_taken(0, 1'b1);
        ring_flush();
        own_check_lookups();

        // A write that finds the previous one pending is dropped and marked,
        // while a status read and a frame for a later block pass unmarked.
        code = literal_code(3, 32'h0000_0200);
        own_code[2][500] = code;
        frame = write_frame(COMMAND_CODE, 2 * 512 + 500, code, 0, 1'b0, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b0, 1'b1, 0);
        frame = write_frame(COMMAND_ACTION, 32, {25'b0, 7'h2A, 32'hDEAD_BEEF}, 0, 1'b0, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b1, 1'b0, 0);
        frame = status_frame(0, 0, 1'b0, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b0, 1'b0, 0);
        frame = write_frame(COMMAND_DESCRIPTOR, 1 * 256 + int'(LABEL_A), {32'b0, descriptor_word(60, 0)}, 4,
                            1'b0, 7'(next_random()));
        ring_send(frame, 1'b1, 1'b0, 1'b0, WRITE_GAP);
        ring_flush();
        own_actions_for_table();
        own_check_lookups();

        // Frames cut short are forwarded and not written, and leave nothing
        // pending for the write right after them.
        for (int command = 0; command < 3; command++) begin
            needed = frame_words(command);
            for (int length = 1; length < needed; length += needed - 2) begin
                case (command)
                    COMMAND_DESCRIPTOR: frame = write_frame(command, 2 * 256 + int'(LABEL_C), {32'b0,
                                                            descriptor_word(60, 0)},
                                                            0, 1'b0, 7'(next_random()));
                    COMMAND_CODE:       frame = write_frame(command, 3 * 512 + 40, literal_code(9, 32'h8000_0000),
                                                            0, 1'b0, 7'(next_random()));
                    default:            frame = write_frame(command, 323, {25'b0, 7'h7F, 32'hFFFF_0000},
                                                            0, 1'b0, 7'(next_random()));
                endcase
                frame.length = length;
                ring_send(frame, 1'b1, 1'b0, 1'b0, 0);
                action = {7'(next_random()), 32'(next_random())};
                own_action_write(32, action);
            end
        end
        ring_flush();
        own_check_lookups();

        // Words beyond those that a command needs are forwarded and ignored
        own_descriptor[3][LABEL_B] = descriptor_word(501, 1);
        frame = write_frame(COMMAND_DESCRIPTOR, 3 * 256 + int'(LABEL_B), {32'b0, descriptor_word(501, 1)}, 0,
                            1'b0, 7'(next_random()));
        frame.length = 7;
        frame.words[4] = 16'h0001;
        frame.words[5] = 16'hFFFF;
        frame.words[6] = 16'h8000;
        ring_send(frame, 1'b1, 1'b0, 1'b1, WRITE_GAP);
        code = fill_code(2, 9);
        own_code[1][502] = code;
        frame = write_frame(COMMAND_CODE, 1 * 512 + 502, code, 0, 1'b0, 7'(next_random()));
        frame.length = 8;
        frame.words[6] = header(0, 1'b0, 1'b0, COMMAND_CODE, 7'h00);
        frame.words[7] = 16'h0000;
        ring_send(frame, 1'b1, 1'b0, 1'b1, WRITE_GAP);
        ring_flush();
        own_actions_for_table();
        own_check_lookups();

        // Status reads while the counters change every cycle
        own_traffic(3000, 0);
        core_cycles(20);
        while (key_queue.size() > 0) begin
            status_check(random_below(6));
            ring_idle(STATUS_GAP + random_below(3));
        end
        wait_results();
        status_check_all();

        // The cycle counter's low half carries during a run of reads
        status_reads_across_carry(65536);
        status_check_all();
    endtask

    // ------------------------------------------------------------------------
    // core_reset: core reset alone, in mid-traffic, mid-write and test mode
    // ------------------------------------------------------------------------
    // A code write whose header is accepted before the core reset completes
    // after it. Case 0 asserts the reset inside the frame, so that the write
    // commits while the core is in reset; case 1 asserts it just after the
    // last word, while the handshake is under way.
    static task write_across_core_reset(input int variant);
        frame_t      frame;
        logic [63:0] code;
        longint      start;

        code = literal_code(7 + variant, 32'h0001_0000);
        own_code[1][500] = code;
        frame = write_frame(COMMAND_CODE, 1 * 512 + 500, code, 0, 1'b0, 7'(next_random()));
        start = ring_words_queued;
        ring_send(frame, 1'b1, 1'b0, 1'b1, WRITE_GAP);
        ring_control_at(variant == 0 ? start + 3 : start + frame.length, CONTROL_CORE_ASSERT);

        while (rst_n)
            @(negedge clk);
        while (core_low_edges < 60)
            @(negedge clk);
        rst_n = 1'b1;
        wait_credit_burst();
        ring_flush();
        ring_cycles(WRITE_GAP);
        own_actions_for_table();
        own_check_lookups();
    endtask

    static task test_core_reset();
        writes_exact = 1'b0;
        own_table_setup();
        own_check_lookups();

        // Reset in mid-traffic, with keys driven in reset; a key waits for
        // the first credit and is sampled on the second edge after it.
        own_traffic(600, 3);
        core_cycles(200);
        core_reset(30, 1'b1);
        wait_credit_burst();
        if (first_key_edge != burst_first_edge + 2)
            fail($sformatf("first key after reset on edge %0d, first credit on edge %0d", first_key_edge,
                           burst_first_edge));
        wait_results();
        status_check_all();

        // Tables survive the reset
        own_check_lookups();

        // Repeated resets: idle, during the credit burst, short and long
        core_reset(12, 1'b0);
        while (burst_count < 5)
            @(negedge clk);
        core_reset(20, 1'b1);
        wait_credit_burst();
        core_reset(RESET_ENDS_EDGE + 2, 1'b0);
        wait_credit_burst();
        own_traffic(300, 2);
        core_cycles(120);
        core_reset(200, 1'b1);
        wait_credit_burst();
        wait_results();
        own_check_lookups();

        // Ring writes across the core reset
        write_across_core_reset(0);
        write_across_core_reset(1);
        status_check_all();

        test_mode_resets();
        status_check_all();
    endtask

    // Only test mode gives the partitions a reset of a single cycle, since
    // the synchronizer holds a functional reset for two at least. Each pulse
    // finds every context of every partition busy with a long walk, so that
    // every partition issues in each cycle around it.
    static task test_mode_resets();
        logic [47:0] key;
        longint      resets;

        for (int offset = 0; offset < LONG_WALK; offset++)
            own_code_write(0, LONG_START + offset, sparse_code(1, 32 * offset, 0, 0, 0));
        own_code_write(0, LONG_START + LONG_WALK, sparse_code(1, 2047, 0, 0, 0));
        own_descriptor_write(0, LABEL_E, LONG_START, LONG_WALK + 1);
        for (int field = 1; field < 4; field++) begin
            own_code_write(field, LONG_START, sparse_code(1, 2047, 0, 0, 0));
            own_descriptor_write(field, LABEL_E, LONG_START, 1);
        end
        if (!own_action_set[2047])
            own_action_write(2047, {7'(next_random()), 32'(next_random())});
        ring_flush();

        @(negedge clk);
        test_mode = 1'b1;
        resets    = core_resets;
        for (int pulse = 0; pulse < 3; pulse++) begin
            // More keys than contexts and request queues hold
            for (int index = 0; index < 48; index++) begin
                next_tag++;
                key = {LABEL_E, LABEL_E, LABEL_E, LABEL_E, next_tag};
                queue_key(key, own_result(key), LONG_WALK + 1, 0, 1'b0, -1);
            end
            core_cycles(60 + 5 * pulse);
            @(negedge clk);
            rst_n = 1'b0;
            @(negedge clk);
            rst_n = 1'b1;
            wait_credit_burst();
        end

        // Keys left after the last pulse run to the end
        wait_results();
        if (core_resets != resets + 3)
            fail($sformatf("%0d of 3 test-mode resets seen", core_resets - resets));
        @(negedge clk);
        test_mode = 1'b0;
        own_check_lookups();
    endtask

    // ------------------------------------------------------------------------
    // ring_reset: ring reset alone, in mid-traffic and mid-frame
    // ------------------------------------------------------------------------
    // Keys that avoid label B, whose tables the ring reset tests change
    static task background_traffic();
        logic [47:0] key;
        int          combination;
        int          digit;

        while (background_on) begin
            if (key_queue.size() < 8) begin
                combination = 0;
                for (int field = 0; field < 4; field++) begin
                    digit = random_below(3);
                    combination |= (digit == 0 ? 0 : digit + 1) << (2 * field);
                end
                key = own_key(combination);
                queue_key(key, own_result(key), 0, random_below(4) == 0 ? random_below(10) : 0, 1'b0, -1);
            end else begin
                @(negedge clk);
            end
        end
    endtask

    static task ring_reset_in_frames();
        frame_t frame;
        frame_t after;
        longint start;

        // A write cut by the reset is not made; frames in reset are lost
        frame = write_frame(COMMAND_CODE, 0 * 512 + 501, literal_code(2, 32'h0000_0001), 0, 1'b0, 7'(next_random()));
        start = ring_words_queued;
        ring_send(frame, 1'b1, 1'b0, 1'b0, 0);
        ring_control_at(start + 2, CONTROL_RING_ASSERT);
        frame = write_frame(COMMAND_DESCRIPTOR, 0 * 256 + int'(LABEL_B), {32'b0, descriptor_word(60, 0)}, 0,
                            1'b0, 7'(next_random()));
        ring_send(frame, 1'b0, 1'b0, 1'b0, 0);
        ring_idle(4);

        // A frame that straddles the release is ignored, even where its
        // words read as a whole write for this block
        frame = write_frame(COMMAND_CODE, 3 * 512 + 501, literal_code(2, 32'h0000_0001), 0, 1'b0, 7'h00);
        start = ring_words_queued;
        for (int count = 0; count < 20; count++)
            ring_word(1'b1, frame.words[count % 6], -1, 0, 1'b0);
        ring_control_at(start + 4, CONTROL_RING_RELEASE);
        ring_idle(1);

        // A write right after the frame flag is seen low. Its expected
        // forward is queued once the reset has cleared the old ones.
        own_descriptor[1][LABEL_B] = descriptor_word(502, 1);
        after = write_frame(COMMAND_DESCRIPTOR, 1 * 256 + int'(LABEL_B), {32'b0, descriptor_word(502, 1)}, 0,
                            1'b0, 7'(next_random()));
        ring_send(after, 1'b0, 1'b0, 1'b1, WRITE_GAP);
        while (ring_low_edges <= RESET_ACTS_EDGE)
            @(negedge ring_clk);
        forward_queue.push_back(forwarded(after, 1'b0));
        ring_flush();

        // Released with the line idle, a frame on the first edge allowed:
        // four edges of the reset path, one word with the flag low, then
        // the header.
        ring_idle(2);
        start = ring_words_queued;
        ring_idle(8);
        ring_control_at(start, CONTROL_RING_ASSERT);
        ring_control_at(start + 7, CONTROL_RING_RELEASE);
        ring_idle(RESET_ENDS_EDGE - 1);
        own_descriptor[2][LABEL_B] = descriptor_word(501, 1);
        after = write_frame(COMMAND_DESCRIPTOR, 2 * 256 + int'(LABEL_B), {32'b0, descriptor_word(501, 1)}, 0,
                            1'b0, 7'(next_random()));
        ring_send(after, 1'b0, 1'b0, 1'b1, WRITE_GAP);
        while (ring_low_edges <= RESET_ACTS_EDGE)
            @(negedge ring_clk);
        forward_queue.push_back(forwarded(after, 1'b0));
        ring_flush();
    endtask

    // A write pending across a ring reset is withdrawn. The core is held in
    // reset, so that the write cannot complete before the ring reset.
    static task pending_write_withdrawn();
        frame_t frame;
        longint start;

        @(negedge clk);
        rst_n = 1'b0;
        while (core_low_edges < RESET_ACTS_EDGE)
            @(negedge clk);
        frame = write_frame(COMMAND_DESCRIPTOR, 2 * 256 + int'(LABEL_B), {32'b0, descriptor_word(60, 0)}, 0,
                            1'b0, 7'(next_random()));
        start = ring_words_queued;
        ring_send(frame, 1'b1, 1'b0, 1'b0, 3);
        ring_idle(9);
        ring_control_at(start + frame.length + 2, CONTROL_RING_ASSERT);
        ring_control_at(start + frame.length + 10, CONTROL_RING_RELEASE);
        ring_idle(RESET_ENDS_EDGE + 2);
        ring_flush();
        @(negedge clk);
        rst_n = 1'b1;
        wait_credit_burst();
        ring_cycles(WRITE_GAP);
        own_check_lookups();

        // Nothing is left pending
        own_code_write(2, 502, literal_code(4, 32'h0000_0100));
        ring_flush();
        own_actions_for_table();
        own_check_lookups();
    endtask

    static task test_ring_reset();
        writes_exact = 1'b0;
        own_table_setup();
        own_check_lookups();

        background_on = 1'b1;
        fork
            background_traffic();
            begin
                core_cycles(100);
                ring_reset_in_frames();
                core_cycles(100);
                background_on = 1'b0;
            end
        join
        wait_results();
        own_actions_for_table();
        own_check_lookups();

        pending_write_withdrawn();
        status_check_all();
    endtask
