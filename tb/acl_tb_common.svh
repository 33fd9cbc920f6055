// ----------------------------------------------------------------------------
// acl_tb_common.svh    Verdict and random numbers
// ----------------------------------------------------------------------------

    // The first failure ends the run; later ones in the same step are not printed
    static task fail(input string message);
        if (!failed)
            $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
        failed = 1'b1;
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Random numbers, independent of the simulator's seed
    // ------------------------------------------------------------------------
    static function int unsigned xorshift(input int unsigned state);
        int unsigned next;

        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        return next ^ (next << 5);
    endfunction

    static function int unsigned next_random();
        random_state = xorshift(random_state);
        return random_state;
    endfunction

    static function int random_below(input int limit);
        return int'(next_random() % limit);
    endfunction
