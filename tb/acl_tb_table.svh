// ----------------------------------------------------------------------------
// acl_tb_table.svh    Bench's own small rule table and its results
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Code and descriptor words
    // ------------------------------------------------------------------------
    static function logic [63:0] fill_code(input int first, input int last);
        return {2'b00, 50'b0, last[5:0], first[5:0]};
    endfunction

    static function logic [63:0] literal_code(input int group, input logic [31:0] mask);
        return {2'b01, 24'b0, mask, group[5:0]};
    endfunction

    static function logic [63:0] sparse_code(input int count, input int index0, input int index1,
                                             input int index2, input int index3);
        return {2'b10, 15'b0, index3[10:0], index2[10:0], index1[10:0], index0[10:0], count[2:0]};
    endfunction

    static function logic [31:0] descriptor_word(input int start, input int count);
        return {13'b0, count[9:0], start[8:0]};
    endfunction

    static function logic [2047:0] code_rules(input logic [63:0] code);
        logic [2047:0] rules;
        logic [2047:0] ones;
        int            index;

        ones  = '1;
        rules = '0;
        case (code[63:62])
            2'b00: rules = (ones << (32 * int'(code[5:0]))) & ~((ones << 31) << (32 * int'(code[11:6]) + 1));
            2'b01: rules = 2048'(code[37:6]) << (32 * int'(code[5:0]));
            2'b10: begin
                index = 0;
                while (index < int'(code[2:0]) && index < 4) begin
                    rules[code[3 + 11 * index +: 11]] = 1'b1;
                    index++;
                end
            end
            default: ;
        endcase
        return rules;
    endfunction

    // Lowest rule common to the four bitmaps, which the merge steps find
    // whenever the codes are well formed and ascending.
    static function logic [66:0] own_result(input logic [47:0] key);
        logic [2047:0] common;
        logic [2047:0] field_rules;
        logic [31:0]   descriptor;
        int            count;
        int            start;

        common = '1;
        for (int field = 0; field < 4; field++) begin
            descriptor  = own_descriptor[field][key[47 - 8 * field -: 8]];
            count       = int'(descriptor[18:9]);
            start       = int'(descriptor[8:0]);
            field_rules = '0;
            if (count > 512)
                count = 512;
            for (int offset = 0; offset < count; offset++)
                field_rules |= code_rules(own_code[field][(start + offset) % 512]);
            common &= field_rules;
        end

        for (int rule = 0; rule < 2048; rule++)
            if (common[rule])
                return {own_action[rule], 11'(rule), 1'b1, key[15:0]};
        return {39'b0, 11'b0, 1'b0, key[15:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Writes through the ring that also update the expected contents
    // ------------------------------------------------------------------------
    static task own_descriptor_write(input int field, input logic [7:0] label, input int start, input int count);
        own_descriptor[field][label] = descriptor_word(start, count);
        ring_write(COMMAND_DESCRIPTOR, field * 256 + int'(label), {32'b0, descriptor_word(start, count)});
    endtask

    static task own_code_write(input int field, input int address, input logic [63:0] code);
        own_code[field][address] = code;
        ring_write(COMMAND_CODE, field * 512 + address, code);
    endtask

    static task own_action_write(input int rule, input logic [38:0] action);
        own_action[rule]     = action;
        own_action_set[rule] = 1'b1;
        ring_write(COMMAND_ACTION, rule, {25'b0, action});
    endtask

    static function logic [47:0] own_key(input int combination);
        logic [7:0] labels [4];

        for (int field = 0; field < 4; field++) begin
            case ((combination >> (2 * field)) & 3)
                0:       labels[field] = LABEL_A;
                1:       labels[field] = LABEL_B;
                2:       labels[field] = LABEL_C;
                default: labels[field] = LABEL_D;
            endcase
        end
        next_tag++;
        return {labels[0], labels[1], labels[2], labels[3], next_tag};
    endfunction

    // ------------------------------------------------------------------------
    // Own table: one bitmap per label in each field
    // ------------------------------------------------------------------------
    // Label A holds one fill, B two codes of mixed kinds, C one code in the
    // first memory of each field, and D an empty bitmap.
    static task own_table_setup();
        for (int field = 0; field < 4; field++) begin
            own_descriptor_write(field, LABEL_A, 500, 1);
            own_descriptor_write(field, LABEL_B, 501, 2);
            own_descriptor_write(field, LABEL_C, 40, 1);
            own_descriptor_write(field, LABEL_D, 60, 0);
            own_code_write(field, 500, fill_code(1, 63));
            own_code_write(field, 40, field == 0 ? literal_code(10, 32'h0000_0008) : fill_code(0, 63));
        end
        own_code_write(0, 501, literal_code(2, 32'h0000_F0F0));
        own_code_write(0, 502, fill_code(4, 10));
        own_code_write(1, 501, fill_code(2, 2));
        own_code_write(1, 502, fill_code(4, 4));
        own_code_write(2, 501, sparse_code(2, 70, 77, 0, 0));
        own_code_write(2, 502, literal_code(4, 32'h0000_0208));
        own_code_write(3, 501, fill_code(0, 3));
        own_code_write(3, 502, fill_code(4, 63));
        own_actions_for_table();
    endtask

    // An action for every rule that a key of the four labels can hit
    static task own_actions_for_table();
        logic [66:0] result;

        for (int combination = 0; combination < 256; combination++) begin
            result = own_result(own_key(combination));
            if (result[16] && !own_action_set[result[27:17]])
                own_action_write(int'(result[27:17]), {7'(next_random()), 32'(next_random())});
        end
        ring_flush();
    endtask

    // Every combination of labels, one key each
    static task own_check_lookups();
        logic [47:0] key;
        logic [66:0] result;

        for (int combination = 0; combination < 256; combination++) begin
            key    = own_key(combination);
            result = own_result(key);
            if (result[16] && !own_action_set[result[27:17]])
                fail($sformatf("bench table: rule %0d has no action written", result[27:17]));
            queue_key(key, result, 0, 0, 1'b0, -1);
        end
        wait_results();
    endtask

    // Label E: a walk of LONG_WALK + 1 codes in field 0 to rule 2047
    static task own_long_walk_setup();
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
    endtask

    static task own_long_walks(input int count);
        logic [47:0] key;

        for (int index = 0; index < count; index++) begin
            next_tag++;
            key = {LABEL_E, LABEL_E, LABEL_E, LABEL_E, next_tag};
            queue_key(key, own_result(key), LONG_WALK + 1, 0, 1'b0, -1);
        end
    endtask

    // Label F: a walk of DROP_WALK + 1 codes in field 0 to rule 2047
    static task own_drop_walk_setup();
        for (int offset = 0; offset < DROP_WALK; offset++)
            own_code_write(0, DROP_START + offset, sparse_code(1, 10 * offset, 0, 0, 0));
        own_code_write(0, DROP_START + DROP_WALK, sparse_code(1, 2047, 0, 0, 0));
        own_descriptor_write(0, LABEL_F, DROP_START, DROP_WALK + 1);
        for (int field = 1; field < 4; field++) begin
            own_code_write(field, DROP_START, sparse_code(1, 2047, 0, 0, 0));
            own_descriptor_write(field, LABEL_F, DROP_START, 1);
        end
        if (!own_action_set[2047])
            own_action_write(2047, {7'(next_random()), 32'(next_random())});
        ring_flush();
    endtask

    static task own_drop_walks(input int count);
        logic [47:0] key;

        for (int index = 0; index < count; index++) begin
            next_tag++;
            key = {LABEL_F, LABEL_F, LABEL_F, LABEL_F, next_tag};
            queue_key(key, own_result(key), DROP_WALK + 1, 0, 1'b0, -1);
        end
    endtask

    // Keys of random labels, with random gaps
    static task own_traffic(input int count, input int longest_gap);
        logic [47:0] key;

        for (int index = 0; index < count; index++) begin
            key = own_key(random_below(256));
            queue_key(key, own_result(key), 0, random_below(2) ? 0 : random_below(longest_gap + 1), 1'b0, -1);
        end
    endtask
