// ----------------------------------------------------------------------------
// acl_tb_processes.svh    Clocked processes of the bench
// ----------------------------------------------------------------------------

    initial
        bench::run();

    initial begin : watchdog
        #(RUN_LIMIT_NS);
        bench::fail("watchdog: the run did not end");
    end

    // ------------------------------------------------------------------------
    // Drivers and monitors, sampling mid-cycle
    // ------------------------------------------------------------------------
    always @(posedge clk)
        bench::core_edge();

    always @(negedge clk)
        bench::core_mid_cycle();

    always @(posedge ring_clk)
        bench::ring_edge();

    always @(negedge ring_clk)
        bench::ring_mid_cycle();

    // ------------------------------------------------------------------------
    // Port protocol
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (core_judged && !bench::core_outputs_reset()) begin
            assert (!$isunknown(res_valid)) else $error("res_valid unknown after reset");
            assert (!$isunknown(key_credit)) else $error("key_credit unknown after reset");
            assert (credits + credits_arriving <= CREDITS) else $error("more credits than ingress entries");
        end
    end

    always @(posedge ring_clk) begin
        if (ring_judged && !bench::ring_outputs_reset())
            assert (!$isunknown(ring_out_frame)) else $error("ring_out_frame unknown after reset");
    end
