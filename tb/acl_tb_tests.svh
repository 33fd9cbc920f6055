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
        seed_given = $value$plusargs("seed=%d", seed);
        if (!seed_given)
            seed = 1;
        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        random_state = 32'h9E37_79B9 ^ seed;
        $display("BENCH test %s, seed %0d, core period %0.3f ns", test, seed, core_period_ns);

        initial_reset();

        case (test)
            "workload":     test_workload();
            "latency":      test_latency();
            "random":       test_random();
            "ring":         test_ring();
            "core_reset":   test_core_reset();
            "ring_reset":   test_ring_reset();
            "config":       test_config();
            "edges":        test_edges();
            "reorder":      test_reorder();
            "review":       test_review();
            "status_reset": test_status_reset();
            "key_drops":    test_key_drops();
            default:        fail($sformatf("unknown test %s", test));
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
    // fourth edge after the release, which the reset still covers. With
    // first_key, a key of the own table follows at the fifth, the first edge
    // that the block accepts.
    static task core_reset(input int length, input bit keys_in_reset, input bit first_key = 1'b0);
        logic [47:0] key;

        @(negedge clk);
        rst_n = 1'b0;
        while (core_low_edges < RESET_ACTS_EDGE)
            @(negedge clk);
        if (keys_in_reset) begin
            if (first_key) begin
                key = own_key(random_below(256));
                key_queue.push_front('{key: key, result: own_result(key), steps: 0, gap: 0, drain: 1'b0,
                                       no_credit: 1'b0, first_edge: 1'b1, index: -1});
            end
            for (int index = 0; index < length + RESET_ENDS_EDGE; index++)
                key_queue.push_front('{key: {32'(next_random()), 16'hDEAD}, result: '0, steps: 0, gap: 0,
                                       drain: 1'b0, no_credit: 1'b1, first_edge: 1'b0, index: -1});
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
    // Without +seed, both cases run one after the other, each on the tables
    // that its own writes leave.
    static task test_random();
        if (seed_given) begin
            random_case(seed == 2 ? "random2" : "random1");
        end else begin
            random_case("random1");
            random_case("random2");
        end
        status_check_all();
    endtask

    static task random_case(input string name);
        load_case(name);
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
                               first_edge: 1'b0, index: -1};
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
    // last word, while the handshake is under way. Case 2 is case 0 with a
    // code write for a later block passing while the reset holds the write
    // pending, whose words must not replace the pending ones. Case 2 was
    // seen to fail on a scratch ring stop whose last code word register took
    // the sixth word of every frame.
    static task write_across_core_reset(input int variant);
        frame_t      frame;
        frame_t      later;
        logic [63:0] code;
        longint      start;

        code = literal_code(7 + variant, 32'h0001_0000);
        own_code[1][500] = code;
        frame = write_frame(COMMAND_CODE, 1 * 512 + 500, code, 0, 1'b0, 7'(next_random()));
        start = ring_words_queued;
        ring_send(frame, 1'b1, 1'b0, 1'b1, variant == 2 ? 0 : WRITE_GAP);
        ring_control_at(variant == 1 ? start + frame.length : start + 3, CONTROL_CORE_ASSERT);
        if (variant == 2) begin
            later = write_frame(COMMAND_CODE, 1 * 512 + 500, '1, 1, 1'b0, 7'(next_random()));
            ring_send(later, 1'b1, 1'b0, 1'b0, WRITE_GAP);
        end

        while (rst_n)
            @(negedge clk);
        while (core_low_edges < 60 || (variant == 2 && (ring_queue.size() > 0 || forward_queue.size() > 0)))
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
        write_across_core_reset(2);
        status_check_all();

        test_mode_resets();
        status_check_all();
    endtask

    // Only test mode gives the partitions a reset of a single cycle, since
    // the synchronizer holds a functional reset for two at least. Each pulse
    // finds every context of every partition busy with a long walk, so that
    // every partition issues in each cycle around it.
    static task test_mode_resets();
        longint resets;

        own_long_walk_setup();

        @(negedge clk);
        test_mode = 1'b1;
        resets    = core_resets;
        for (int pulse = 0; pulse < 3; pulse++) begin
            // More keys than contexts and request queues hold
            own_long_walks(48);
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

    // ------------------------------------------------------------------------
    // status_reset: core reset around a shadow refresh
    // ------------------------------------------------------------------------
    // A long read frame holds the shadow while the core's copy waits, so the
    // refreshes after the frame's end come at a fixed distance from it. The
    // core reset is swept in core cycles from about two ring cycles before
    // the frame's last word to nine after it, longer than a whole handshake,
    // and held while the counters are read twice over. Each read in reset
    // must return the counter from the last copy before the reset or 0, and
    // no counter from before the reset may follow a cleared one, since a
    // mixed copy would show both. The check was seen to fail on a scratch
    // bench that expected keys 1 higher before the reset, and on a scratch
    // copy of the ring stop that loaded counters 3 to 5 of the shadow one
    // ring cycle after counters 0 to 2. Keys offered without credits into
    // the full FIFO before each reset make counter 6 non-zero, so that it
    // shows a mixed copy as the others do. The offers start after 24 cycles
    // without credits, not 64, because label E's walks begin to leave the
    // FIFO about 55 cycles after it fills.
    localparam int HOLD_WORDS        = 12;     // words of the holding read frame
    localparam int SWEEP_FIRST       = -24;    // core cycles from the last word's sampling edge
    localparam int SWEEP_LAST        = 96;
    localparam int SETTLE_RING       = 4;      // ring cycles in reset before the reads
    localparam int READ_ROUNDS       = 2;
    localparam int STATUS_DROP_AFTER = 24;     // cycles without credits before the offers
    localparam int STATUS_DROPS      = 8;      // keys offered without credits

    static function string counter_name(input int counter);
        case (counter)
            0:       return "keys";
            1:       return "hits";
            2:       return "misses";
            3:       return "writes";
            4:       return "dispatch_stalls";
            5:       return "cycles";
            default: return "key_drops";
        endcase
    endfunction

    // Counters made non-zero, then read once the block is idle
    static task status_reset_before(output logic [31:0] counts_before [7]);
        longint header_edge;

        own_action_write(2047, own_action[2047]);
        ring_flush();
        own_traffic(24, 0);
        overflow_arm(drop_template(), STATUS_DROP_AFTER, OVERFLOW_TAKEN, STATUS_DROPS);
        own_long_walks(4 * PARTITION_CREDITS + CREDITS + 1);
        wait_results();
        ring_cycles(STATUS_AGE_LIMIT + 2);
        for (int counter = 0; counter < 7; counter++) begin
            read_status(counter, counts_before[counter], header_edge);
            check_status(counter, counts_before[counter], header_edge);
            if (counts_before[counter] == 0)
                fail($sformatf("status_reset: %s still 0 after the traffic", counter_name(counter)));
            ring_idle(STATUS_GAP);
        end
    endtask

    // Outcomes counts the resets whose reads all gave the copy before the
    // reset, all gave 0, or gave the one and then the other.
    static task status_reset_at(input int offset, input logic [31:0] counts_before [7], inout int outcomes [3]);
        frame_t      frame;
        real         last_word_ns;
        longint      cycles_limit;
        int          first_id;
        int          counter;
        logic [31:0] value;
        logic [31:0] old_cycles;
        bit          old;
        bit          old_seen;
        bit          old_cycles_seen;
        bit          cleared_seen;
        string       cleared_counter;
        string       reads;
        string       place;

        // Holding read frame
        frame        = status_frame(5, 0, 1'b0, 7'(next_random()));
        frame.length = HOLD_WORDS;
        for (int position = 4; position < HOLD_WORDS; position++)
            frame.words[position] = 16'(next_random());
        ring_send(frame, 1'b1, 1'b0, 1'b0, 0);
        while (!frame_sent_edge.exists(frame.id) || ring_cycle < frame_sent_edge[frame.id])
            @(negedge ring_clk);
        last_word_ns = $realtime - RING_PERIOD_NS / 2.0 + real'(HOLD_WORDS - 1) * RING_PERIOD_NS;

        // Reset, then reads once the handshake has settled. The bench's write
        // count clears with the core's, as no write is pending.
        while ($realtime < last_word_ns + real'(offset) * core_period_ns)
            @(negedge clk);
        rst_n        = 1'b0;
        cycles_limit = cycles_out_of_reset + RESET_ACTS_EDGE + 4;
        while (core_low_edges < RESET_ACTS_EDGE)
            @(negedge clk);
        writes_committed = 0;
        ring_flush();
        ring_cycles(SETTLE_RING);

        first_id = next_frame_id;
        for (int round = 0; round < READ_ROUNDS; round++)
            for (counter = 0; counter < 7; counter++) begin
                frame = status_frame(counter, 0, 1'b0, 7'(next_random()));
                ring_send(frame, 1'b1, 1'b0, 1'b0, STATUS_GAP);
            end
        ring_flush();

        // Reads judged in the order sent
        place           = $sformatf("status_reset, core reset %0d core cycles after the last word", offset);
        old_seen        = 1'b0;
        old_cycles_seen = 1'b0;
        old_cycles      = '0;
        cleared_seen    = 1'b0;
        cleared_counter = "";
        reads           = "";
        for (int id = first_id; id < next_frame_id; id++) begin
            counter = (id - first_id) % 7;
            value   = status_value[id];
            reads   = {reads, $sformatf(" %s %0d", counter_name(counter), value)};
            if (counter != 5)
                old = value == counts_before[counter];
            else
                old = value >= counts_before[5] && value <= 32'(cycles_limit);

            if (!old && value != 0)
                fail($sformatf("%s: %s read %0d in reset, neither %0d from before it nor 0; reads%s", place,
                               counter_name(counter), value, counts_before[counter], reads));
            if (old && cleared_seen)
                fail($sformatf("%s: one copy mixes counters, %s %0d from before the reset after %s 0; reads%s",
                               place, counter_name(counter), value, cleared_counter, reads));
            if (old && counter == 5) begin
                if (old_cycles_seen && value != old_cycles)
                    fail($sformatf("%s: cycles read %0d and %0d from before the reset; reads%s", place, old_cycles,
                                   value, reads));
                old_cycles      = value;
                old_cycles_seen = 1'b1;
            end

            if (old)
                old_seen = 1'b1;
            if (!old && !cleared_seen) begin
                cleared_seen    = 1'b1;
                cleared_counter = counter_name(counter);
            end
        end
        outcomes[old_seen ? (cleared_seen ? 2 : 0) : 1]++;

        @(negedge clk);
        rst_n = 1'b1;
        wait_credit_burst();
    endtask

    static task test_status_reset();
        logic [31:0] counts_before [7];
        int          outcomes [3];

        own_table_setup();
        own_long_walk_setup();
        own_check_lookups();

        outcomes = '{0, 0, 0};
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
            status_reset_before(counts_before);
            status_reset_at(offset, counts_before, outcomes);
        end
        $display("BENCH status_reset: %0d resets, reads gave the old copy in %0d, 0 in %0d, one then the other in %0d",
                 SWEEP_LAST - SWEEP_FIRST + 1, outcomes[0], outcomes[1], outcomes[2]);
        status_check_all();
    endtask

    // ------------------------------------------------------------------------
    // key_drops: keys dropped at a full ingress FIFO, status counter 6
    // ------------------------------------------------------------------------
    // Label F's walks take every partition credit and then every ingress
    // entry, and no key leaves the FIFO until the first walk ends, about 800
    // cycles after it starts. A key offered without a credit in that time is
    // dropped, and once the walks end, each key that leaves makes room for
    // the key offered in its cycle. The run was seen to fail on a walk of 60
    // codes, which let keys leave during the reads.
    localparam int DROP_FILL  = 4 * PARTITION_CREDITS + CREDITS + 4;
    localparam int DROP_FIRST = 32;     // drops before the reads

    // With the FIFO full and no credit back, every partition credit and every
    // ingress entry holds a key. Seen to fail on a scratch top whose dispatch
    // never saw partition 2's responses, which the throughput hid.
    static task drops_in_flight_check();
        if (expect_queue.size() != 4 * PARTITION_CREDITS + CREDITS)
            fail($sformatf("key_drops: %0d keys in flight with the ingress FIFO full, expected %0d", expect_queue.size(),
                           4 * PARTITION_CREDITS + CREDITS));
    endtask

    static function key_entry_t drop_template();
        logic [47:0] key;

        key = own_key(0);
        return '{key: key, result: own_result(key), steps: 1, gap: 0, drain: 1'b0, no_credit: 1'b0,
                 first_edge: 1'b0, index: -1};
    endfunction

    // Reads in mid-traffic. A frame returns one counter, and the idle word
    // after it lets the shadow refresh, so each frame may return its own
    // copy, taken at one core cycle. Counter 0 stands still while the FIFO
    // is full and no key leaves, so with counters 0 and 6 read last, the keys
    // read are those of counter 6's copy, and the two must add up to the keys
    // sampled out of reset at that copy. A copy in which counter 6 lags the
    // others by less than the 24 ring cycles of a copy's age cannot be told
    // from an older copy at the pins. The sum was seen to fail on a scratch
    // copy of the ingress FIFO that never flagged a drop, the reserved
    // counter on a scratch ring stop that returned counter 6 for counter 7,
    // and the bench's check on keys accepted during the reads when their
    // window began at counter 1's frame.
    static task drops_while_full();
        localparam int ORDER [8] = '{1, 2, 3, 4, 5, 7, 0, 6};
        frame_t      frame;
        int          first_id;
        longint      first;
        longint      last;
        longint      sampled;
        longint      low;
        longint      high;
        logic [31:0] value [8];
        longint      header_edge [8];

        overflow_arm(drop_template(), OVERFLOW_AFTER, OVERFLOW_TAKEN, OVERFLOW_LIMIT);
        own_drop_walks(DROP_FILL);
        while (overflow_dropped < DROP_FIRST)
            @(negedge clk);
        drops_in_flight_check();

        // All eight counters, one idle word apart
        first_id = next_frame_id;
        for (int read = 0; read < 8; read++) begin
            frame = status_frame(ORDER[read], 0, 1'b0, 7'(next_random()));
            ring_send(frame, 1'b1, 1'b0, 1'b0, STATUS_GAP - 1);
        end
        ring_flush();
        if (overflow_replacing > 0 || overflow_roomy > 0)
            fail($sformatf("key_drops: a key left the full FIFO during the reads, %0d dropped, %0d accepted",
                           overflow_dropped, overflow_replacing + overflow_roomy));
        for (int read = 0; read < 8; read++) begin
            value[ORDER[read]]       = status_value[first_id + read];
            header_edge[ORDER[read]] = frame_sent_edge[first_id + read];
        end

        // Keys sampled out of reset at counter 6's copy
        first = header_edge[0] - STATUS_AGE_LIMIT;
        last  = header_edge[6] + 1;
        if (last >= snap_keys.size())
            last = snap_keys.size() - 1;
        for (longint sample = first; sample <= last; sample++)
            if (snap_keys[sample] != snap_keys[first])
                fail("bench: keys were accepted during the reads");
        low  = 64'h7FFF_FFFF_FFFF_FFFF;
        high = 0;
        for (longint sample = header_edge[6] - STATUS_AGE_LIMIT; sample <= last; sample++) begin
            sampled = snap_keys[sample] + snap_drops[sample];
            if (sampled < low)
                low = sampled;
            if (sampled > high)
                high = sampled;
        end
        sampled = longint'(value[0]) + longint'(value[6]);
        if (sampled < low || sampled > high)
            fail($sformatf("key_drops: keys %0d and key_drops %0d in mid-traffic add up to %0d, expected %0d to %0d",
                           value[0], value[6], sampled, low, high));
        for (int counter = 0; counter < 8; counter++)
            check_status(counter, value[counter], header_edge[counter]);
        $display("BENCH key_drops: in mid-traffic keys %0d, key_drops %0d, reserved %0d", value[0], value[6], value[7]);

        // Keys in a leaving key's place are not drops. Seen to fail with the
        // offers cut to 600, before any key left.
        while (overflow_active)
            @(negedge clk);
        if (overflow_replacing < OVERFLOW_TAKEN)
            fail($sformatf("key_drops: %0d keys offered, %0d dropped, %0d in a leaving key's place", overflow_offers,
                           overflow_dropped, overflow_replacing));
        status_check(6);
        wait_results();
        drops_idle_check("after the full FIFO");
        $display("BENCH key_drops: %0d keys without credits, %0d dropped, %0d in a leaving key's place, %0d with room",
                 overflow_offers, overflow_dropped, overflow_replacing, overflow_roomy);
    endtask

    // Once idle, counters 0 and 6 are exactly the keys accepted and dropped.
    // Seen to fail on a scratch copy of the ingress FIFO that also flagged a
    // key taking a leaving key's place as a drop.
    static task drops_idle_check(input string place);
        logic [31:0] keys;
        logic [31:0] drops;
        longint      header_edge;

        ring_cycles(STATUS_AGE_LIMIT + 2);
        read_status(0, keys, header_edge);
        ring_idle(STATUS_GAP);
        read_status(6, drops, header_edge);
        if (keys != 32'(keys_accepted) || drops != 32'(keys_dropped))
            fail($sformatf("key_drops: %s, keys %0d and key_drops %0d read once idle, expected %0d and %0d", place,
                           keys, drops, keys_accepted, keys_dropped));
    endtask

    // A ring reset in the middle of the drops, which counter 6 counts through.
    // Seen to fail on a scratch bench that cleared its drop count at the ring
    // reset, and the bench's own check with the read 60 ring cycles later.
    static task drops_across_ring_reset();
        overflow_arm(drop_template(), OVERFLOW_AFTER, OVERFLOW_TAKEN, OVERFLOW_LIMIT);
        own_drop_walks(DROP_FILL);
        while (overflow_dropped < DROP_FIRST)
            @(negedge clk);
        drops_in_flight_check();

        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_cycles(8);
        ring_rst_n = 1'b1;
        ring_cycles(RESET_ENDS_EDGE + STATUS_AGE_LIMIT + 2);
        if (!overflow_active || overflow_replacing > 0 || overflow_roomy > 0)
            fail("bench: the FIFO stopped dropping keys before the read after the ring reset");
        status_check(6);
        status_check(0);
        while (overflow_active)
            @(negedge clk);
        wait_results();
        drops_idle_check("after a ring reset");
    endtask

    // A core reset while the FIFO is full, with keys offered in the reset
    // and at the first edge after it. Seen to fail on a scratch copy of the
    // ingress FIFO that flagged keys as dropped until its credit return
    // started, and on a scratch counter 6 that the core reset did not clear.
    static task drops_across_core_reset();
        overflow_arm(drop_template(), OVERFLOW_AFTER, OVERFLOW_TAKEN, CREDITS);
        own_drop_walks(DROP_FILL);
        while (overflow_offers < CREDITS || overflow_active)
            @(negedge clk);
        drops_in_flight_check();
        $display("BENCH key_drops: %0d of %0d keys dropped before the core reset", overflow_dropped, overflow_offers);

        // The bench's write count clears with the core's, as no write is pending
        core_reset(40, 1'b1, 1'b1);
        writes_committed = 0;
        wait_credit_burst();
        ring_cycles(STATUS_AGE_LIMIT + 2);
        status_check(6);
        status_check(0);
        wait_results();
        drops_idle_check("after a core reset");
    endtask

    static task test_key_drops();
        own_table_setup();
        own_drop_walk_setup();

        drops_while_full();
        drops_across_ring_reset();
        drops_across_core_reset();
        status_check_all();
    endtask
