// ----------------------------------------------------------------------------
// acl_tb_core.svh    Key driver, credits and result scoreboard
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Core clock processes
    // ------------------------------------------------------------------------
    static task core_edge();
        cycle++;
        if (!rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
            test_pulse      = test_mode;
        end else begin
            core_high_edges++;
            core_low_edges = 0;
        end
        if (test_pulse && core_low_edges > 1)
            fail("bench: a test-mode core reset lasts more than one edge");
        if (core_low_edges >= RESET_ACTS_EDGE || test_pulse_acts())
            cycles_out_of_reset = 0;
        else if (rst_n && core_high_edges >= (test_pulse ? TEST_RESET_EDGE + 1 : RESET_ENDS_EDGE))
            cycles_out_of_reset++;
    endtask

    static function bit test_pulse_acts();
        return test_pulse && rst_n && core_high_edges == TEST_RESET_EDGE;
    endfunction

    // Whether the edge just past launched reset values
    static function bit core_outputs_reset();
        return core_low_edges >= RESET_ACTS_EDGE
            || test_pulse_acts()
            || (rst_n && !test_pulse && core_high_edges < RESET_ENDS_EDGE);
    endfunction

    static function int credit_first_edge();
        return test_pulse ? TEST_CREDIT_EDGE : CREDIT_FIRST_EDGE;
    endfunction

    // A credit pulse is registered by the sender and used from the cycle
    // after it, as a parser with registered ports does.
    static task core_mid_cycle();
        credits_arrive();
        if (core_low_edges == RESET_ACTS_EDGE || test_pulse_acts())
            core_reset_acts();

        if (core_judged) begin
            if (core_outputs_reset()) begin
                if (key_credit !== 1'b0)
                    fail("key_credit while the core is in reset");
                if (res_valid !== 1'b0)
                    fail("res_valid while the core is in reset");
            end else begin
                if ($isunknown(key_credit) || $isunknown(res_valid))
                    fail("unknown key_credit or res_valid after reset");
                credit_check();
                if (key_credit)
                    take_credit();
                if (res_valid)
                    take_result();
                if (overflow_active)
                    overflow_judge();
                if (stall_counting)
                    stall_tally();
            end
            progress_check();
        end

        drive_key();
    endtask

    static task core_reset_acts();
        core_judged = 1'b1;
        core_resets++;
        results_discarded += expect_queue.size();
        expect_queue.delete();
        credits         = 0;
        credits_arriving = 0;
        keys_accepted   = 0;
        keys_dropped    = 0;
        hits_returned   = 0;
        misses_returned = 0;
        burst_armed     = 1'b1;
        burst_count     = 0;
        first_key_pending = 1'b1;
        last_result_cycle = cycle;
        last_key_cycle    = cycle;
    endtask

    // Sixteen pulses on consecutive cycles, at a fixed distance from reset
    static task credit_check();
        if (!burst_armed || !rst_n)
            return;
        if (burst_count == 0 && !key_credit && core_high_edges >= credit_first_edge())
            fail($sformatf("no credit on edge %0d after the core reset's release", credit_first_edge()));
        if (burst_count > 0 && !key_credit)
            fail($sformatf("credit pulses after reset stop after %0d of %0d", burst_count, CREDITS));
    endtask

    static task credits_arrive();
        credits          = credits + credits_arriving;
        credits_arriving = 0;
    endtask

    static task take_credit();
        if (burst_armed && rst_n) begin
            if (burst_count == 0) begin
                burst_first_edge = core_high_edges;
                if (burst_first_edge != credit_first_edge())
                    fail($sformatf("first credit on edge %0d after the core reset's release, expected %0d",
                                   burst_first_edge, credit_first_edge()));
            end
            burst_count++;
            if (burst_count == CREDITS)
                burst_armed = 1'b0;
        end
        credits_arriving++;
        credits_returned++;
        if (credits + credits_arriving > CREDITS)
            fail($sformatf("%0d credits held, more than the %0d ingress entries", credits + credits_arriving, CREDITS));
    endtask

    static task take_result();
        expect_entry_t expected;
        int            latency;

        if ($isunknown(res_data))
            fail($sformatf("unknown bits in res_data %h", res_data));
        if (expect_queue.size() == 0)
            fail($sformatf("result %h with no key outstanding", res_data));
        expected = expect_queue.pop_front();
        if (res_data !== expected.result)
            fail($sformatf("key %0d: result %h, expected %h (action %h rule %0d hit %0d tag %h)",
                           expected.index, res_data, expected.result, expected.result[66:28],
                           expected.result[27:17], expected.result[16], expected.result[15:0]));

        latency = int'(cycle - expected.sample_cycle);
        if (expected.steps == 1 && latency > max_latency)
            max_latency = latency;
        if (check_latency && latency != ONE_STEP_LATENCY + STEP_CYCLES * (expected.steps - 1))
            fail($sformatf("key %0d of %0d steps: latency %0d cycles, expected %0d", expected.index,
                           expected.steps, latency, ONE_STEP_LATENCY + STEP_CYCLES * (expected.steps - 1)));

        results_seen++;
        if (res_data[16])
            hits_returned++;
        else
            misses_returned++;
        if (expected.index >= 0)
            result_cycle_of[expected.index] = cycle;
        last_result_cycle = cycle;
    endtask

    static task progress_check();
        if (expect_queue.size() > peak_in_flight)
            peak_in_flight = expect_queue.size();
        if (expect_queue.size() == 0)
            last_result_cycle = cycle;
        if (expect_queue.size() > 0 && cycle - last_result_cycle > PROGRESS_LIMIT)
            fail($sformatf("no result for %0d cycles with %0d keys outstanding", PROGRESS_LIMIT, expect_queue.size()));
        if (key_queue.size() > 0 && rst_n && cycle - last_key_cycle > PROGRESS_LIMIT)
            fail($sformatf("no key sent for %0d cycles: %0d credits held, %0d keys waiting, head gap %0d",
                           PROGRESS_LIMIT, credits, key_queue.size(), key_queue[0].gap));
    endtask

    // ------------------------------------------------------------------------
    // Key driver
    // ------------------------------------------------------------------------
    static task drive_key();
        key_entry_t entry;

        key_valid = 1'b0;
        key_data  = {next_random(), next_random()};
        if (overflow_active) begin
            if (credits <= 0)
                credit_starved++;
            if (credit_starved > max_credit_starved)
                max_credit_starved = credit_starved;
            overflow_offer();
            return;
        end
        if (key_queue.size() == 0) begin
            credit_starved = 0;
            last_key_cycle = cycle;
            return;
        end

        // Keys for reset go only to edges that the reset covers
        while (key_queue.size() > 0 && key_queue[0].no_credit
               && !(rst_n ? core_high_edges + 1 < RESET_ENDS_EDGE : core_low_edges + 1 >= RESET_ACTS_EDGE))
            void'(key_queue.pop_front());
        if (key_queue.size() == 0)
            return;

        entry = key_queue[0];
        if (head_wait < entry.gap) begin
            head_wait++;
            last_key_cycle = cycle;
            return;
        end
        if (entry.no_credit) begin
            key_valid = 1'b1;
            key_data  = entry.key;
            void'(key_queue.pop_front());
            head_wait = 0;
            return;
        end
        // The first edge that the block accepts finds the FIFO empty
        if (entry.first_edge) begin
            last_key_cycle = cycle;
            if (!rst_n || test_pulse || core_high_edges + 1 != RESET_ENDS_EDGE)
                return;
            key_valid = 1'b1;
            key_data  = entry.key;
            credits--;
            keys_sent++;
            keys_accepted++;
            expect_queue.push_back('{result: entry.result, sample_cycle: cycle + 1,
                                     steps: entry.steps, index: entry.index});
            void'(key_queue.pop_front());
            head_wait = 0;
            return;
        end
        if (entry.drain && expect_queue.size() > 0) begin
            last_key_cycle = cycle;
            return;
        end
        // Credits go below zero while keys sent without one are in the FIFO
        if (credits <= 0) begin
            credit_starved++;
            if (credit_starved > max_credit_starved)
                max_credit_starved = credit_starved;
            if (overflow_armed && credits == 0 && credit_starved == overflow_after && credits_arriving == 0
                && !key_credit) begin
                overflow_armed  = 1'b0;
                overflow_active = 1'b1;
                fifo_waiting    = CREDITS;
                overflow_offer();
            end
            return;
        end

        credit_starved = 0;
        if (first_key_pending) begin
            first_key_pending = 1'b0;
            first_key_edge    = core_high_edges + 1;
        end
        key_valid = 1'b1;
        key_data  = entry.key;
        credits--;
        keys_sent++;
        keys_accepted++;
        last_key_cycle = cycle;
        expect_queue.push_back('{result: entry.result, sample_cycle: cycle + 1,
                                 steps: entry.steps, index: entry.index});
        if (stall_counting)
            stall_samples.push_back(cycle + 1);
        void'(key_queue.pop_front());
        head_wait = 0;
    endtask

    // The cycle after edge n - 2 is judged at edge n, whose credit pulse
    // tells whether a key left at the end of that cycle. Only the credits of
    // keys count, so the count starts after the credits of a reset.
    static task stall_tally();
        if (burst_armed)
            fail("bench: dispatch stalls counted across a core reset");
        while (stall_samples.size() > 0 && stall_samples[0] <= cycle - 2) begin
            void'(stall_samples.pop_front());
            stall_entered++;
        end
        if (stall_entered > stall_left && !key_credit)
            stall_expected++;
        if (key_credit)
            stall_left++;
    endtask

    // ------------------------------------------------------------------------
    // Keys without credits
    // ------------------------------------------------------------------------
    // Offers stop once enough keys have taken a leaving key's place; the
    // window closes when the last offer is judged.
    static task overflow_offer();
        logic [15:0] tag;

        last_key_cycle = cycle;
        if (overflow_replacing >= overflow_taken || overflow_offers >= overflow_limit)
            return;
        tag = 16'hB000 + 16'(overflow_offers);
        overflow_offers++;
        key_valid = 1'b1;
        key_data  = {overflow_template.key[47:16], tag};
        overflow_offered.push_back('{result: {overflow_template.result[66:16], tag}, sample_cycle: cycle + 1,
                                     steps: overflow_template.steps, index: -1});
    endtask

    // A credit pulse launched at edge n stands for a key that left the FIFO
    // at edge n - 1, since no earlier credit is owed in this window. The key
    // sampled at edge n - 2 sat at the FIFO input in that cycle, and finds
    // room if fewer than 16 keys were waiting or if that key left.
    static task overflow_judge();
        expect_entry_t offered;
        bit            left;
        bit            accepted;

        left     = key_credit;
        accepted = 1'b0;
        if (overflow_offered.size() > 0 && overflow_offered[0].sample_cycle == cycle - 2) begin
            offered  = overflow_offered.pop_front();
            accepted = fifo_waiting < CREDITS || left;
            if (!accepted) begin
                overflow_dropped++;
                keys_dropped++;
            end else begin
                if (fifo_waiting < CREDITS)
                    overflow_roomy++;
                else
                    overflow_replacing++;
                expect_queue.push_back(offered);
                credits--;
                keys_sent++;
                keys_accepted++;
            end
        end else if (overflow_offered.size() > 0 && overflow_offered[0].sample_cycle < cycle - 2) begin
            fail("bench: a key sent without a credit was not judged");
        end
        fifo_waiting = fifo_waiting + int'(accepted) - int'(left);
        if (fifo_waiting < 0)
            fail("a credit returned with no key in the ingress FIFO");
        if (overflow_offered.size() == 0
            && (overflow_replacing >= overflow_taken || overflow_offers >= overflow_limit))
            overflow_active = 1'b0;
    endtask

    // A new window of keys without credits, opened once a key has waited
    // for a credit for the given cycles
    static task overflow_arm(input key_entry_t offered, input int after, input int taken, input int limit);
        overflow_template  = offered;
        overflow_after     = after;
        overflow_taken     = taken;
        overflow_limit     = limit;
        overflow_offers    = 0;
        overflow_dropped   = 0;
        overflow_replacing = 0;
        overflow_roomy     = 0;
        overflow_armed     = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Waits
    // ------------------------------------------------------------------------
    static task core_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    static task wait_results();
        while (key_queue.size() > 0 || expect_queue.size() > 0)
            @(negedge clk);
    endtask

    static task queue_key(input logic [47:0] key, input logic [66:0] result, input int steps,
                          input int gap, input bit drain, input int index);
        key_queue.push_back('{key: key, result: result, steps: steps, gap: gap,
                              drain: drain, no_credit: 1'b0, first_edge: 1'b0, index: index});
    endtask
