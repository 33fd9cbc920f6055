// ----------------------------------------------------------------------------
// acl_tb_cases.svh    Reference-model cases: loading, writes and keys
// ----------------------------------------------------------------------------

    // Lines given must be exactly the count, so a short or long file fails
    static task check_lines(input string file, input int given, input int expected);
        if (given != expected)
            fail($sformatf("%s has %0d entries, counts.hex gives %0d", file, given, expected));
    endtask

    static task load_case(input string name);
        string folder;
        int    lines;

        case_name = name;
        folder    = {case_folder, "/", name, "/"};
        for (int line = 0; line <= 2 * MAX_PHASES + 1; line++)
            case_counts[line] = {1'b1, 32'b0};
        for (int line = 0; line <= MAX_WRITES; line++)
            case_writes[line] = {1'b1, 80'b0};
        for (int line = 0; line <= MAX_KEYS; line++) begin
            case_keys[line]   = {1'b1, 48'b0};
            case_expect[line] = {1'b1, 67'b0};
            case_steps[line]  = {1'b1, 32'b0};
        end

        $readmemh({folder, "counts.hex"}, case_counts);
        if (case_counts[0][32])
            fail({"cannot read ", folder, "counts.hex"});
        case_phases = int'(case_counts[0][31:0]);
        if (case_phases < 1 || case_phases > MAX_PHASES)
            fail($sformatf("%scounts.hex gives %0d phases", folder, case_phases));
        lines = 0;
        while (lines <= 2 * MAX_PHASES + 1 && !case_counts[lines][32])
            lines++;
        check_lines({folder, "counts.hex"}, lines, 1 + 2 * case_phases);

        case_write_total = 0;
        case_key_total   = 0;
        for (int phase = 0; phase < case_phases; phase++) begin
            phase_write_first[phase] = case_write_total;
            phase_write_count[phase] = int'(case_counts[1 + 2 * phase][31:0]);
            phase_key_first[phase]   = case_key_total;
            phase_key_count[phase]   = int'(case_counts[2 + 2 * phase][31:0]);
            case_write_total += phase_write_count[phase];
            case_key_total   += phase_key_count[phase];
        end
        if (case_write_total > MAX_WRITES || case_key_total > MAX_KEYS)
            fail($sformatf("%s: %0d writes and %0d keys exceed the bench's arrays", name, case_write_total,
                           case_key_total));

        $readmemh({folder, "writes.hex"}, case_writes);
        $readmemh({folder, "keys.hex"}, case_keys);
        $readmemh({folder, "expect.hex"}, case_expect);
        $readmemh({folder, "steps.hex"}, case_steps);

        lines = 0;
        while (lines <= MAX_WRITES && !case_writes[lines][80])
            lines++;
        check_lines({folder, "writes.hex"}, lines, case_write_total);
        lines = 0;
        while (lines <= MAX_KEYS && !case_keys[lines][48])
            lines++;
        check_lines({folder, "keys.hex"}, lines, case_key_total);
        lines = 0;
        while (lines <= MAX_KEYS && !case_expect[lines][67])
            lines++;
        check_lines({folder, "expect.hex"}, lines, case_key_total);
        lines = 0;
        while (lines <= MAX_KEYS && !case_steps[lines][32])
            lines++;
        check_lines({folder, "steps.hex"}, lines, case_key_total);

        for (int index = 0; index < case_key_total; index++) begin
            if (case_expect[index][15:0] != case_keys[index][15:0])
                fail($sformatf("%s: key %0d expects tag %h, sends %h", name, index,
                               case_expect[index][15:0], case_keys[index][15:0]));
            if (case_steps[index][31:0] < 1)
                fail($sformatf("%s: key %0d takes %0d steps", name, index, case_steps[index][31:0]));
        end
        $display("BENCH case %s: %0d phases, %0d writes, %0d keys", name, case_phases, case_write_total,
                 case_key_total);
    endtask

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    static task case_write_phase(input int phase);
        logic [80:0] write;
        int          last;

        last = phase_write_first[phase] + phase_write_count[phase];
        for (int index = phase_write_first[phase]; index < last; index++) begin
            write = case_writes[index];
            if (write[79:78] == 2'd3 || write[77:75] != 3'd0)
                fail($sformatf("%s: write %0d is malformed: %h", case_name, index, write[79:0]));
            ring_write(int'(write[79:78]), int'(write[74:64]), write[63:0]);
        end
        ring_flush();
    endtask

    // Ring cycles that a phase's writes take
    static function int write_phase_ring_cycles(input int phase);
        int total;
        int last;

        total = 0;
        last  = phase_write_first[phase] + phase_write_count[phase];
        for (int index = phase_write_first[phase]; index < last; index++)
            total += frame_words(int'(case_writes[index][79:78])) + 1 + WRITE_GAP;
        return total;
    endfunction

    static task case_key_phase(input int phase, input int pace, input int spread_cycles);
        int gap;
        int first;
        int count;

        first = phase_key_first[phase];
        count = phase_key_count[phase];
        for (int index = first; index < first + count; index++) begin
            case (pace)
                PACE_RANDOM: gap = random_gap();
                PACE_SINGLE: gap = 2;
                PACE_SPREAD: gap = count > 0 ? spread_cycles / count : 0;
                default:     gap = 0;
            endcase
            queue_key(case_keys[index][47:0], case_expect[index][66:0], int'(case_steps[index][31:0]),
                      gap, pace == PACE_SINGLE || (pace == PACE_GROUPS && (index - first) % GROUP_KEYS == 0),
                      index);
        end
        wait_results();
    endtask

    // Mostly back to back, with short pauses and the odd long one
    static function int random_gap();
        int draw;

        draw = random_below(100);
        if (draw < 55)
            return 0;
        if (draw < 85)
            return 1 + random_below(3);
        if (draw < 97)
            return 4 + random_below(20);
        return 30 + random_below(120);
    endfunction

    // Writes then keys, phase by phase
    static task run_case(input string name, input int pace);
        load_case(name);
        for (int phase = 0; phase < case_phases; phase++) begin
            case_write_phase(phase);
            case_key_phase(phase, pace, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Results per cycle
    // ------------------------------------------------------------------------
    static function real results_per_cycle(input int first, input int last);
        if (last <= first || !result_cycle_of.exists(first) || !result_cycle_of.exists(last))
            return 0.0;
        return real'(last - first) / real'(result_cycle_of[last] - result_cycle_of[first]);
    endfunction
