// ----------------------------------------------------------------------------
// acl_fourstate_tb.sv    Unknown control outputs after reset, in Icarus
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module acl_fourstate_tb;

    localparam int CORE_LOW_PS   = 470;
    localparam int CORE_HIGH_PS  = 471;
    localparam int RING_HALF_PS  = 5000;
    localparam int RING_PHASE_PS = 3700;
    localparam int RESET_PS      = 100000;
    localparam int TIMEOUT_PS    = 2000000;

    // Every input but the clocks starts unknown
    logic        clk      = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n;
    logic        ring_rst_n;
    logic        scan_en;
    logic        test_mode;
    logic [19:0] scan_in;
    logic [19:0] scan_out;
    logic        key_valid;
    logic [47:0] key_data;
    logic        key_credit;
    logic        res_valid;
    logic [66:0] res_data;
    logic [15:0] ring_in_data;
    logic        ring_in_frame;
    logic [15:0] ring_out_data;
    logic        ring_out_frame;

    acl_top dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .key_valid      (key_valid),
        .key_data       (key_data),
        .key_credit     (key_credit),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    always begin
        #(CORE_LOW_PS) clk = 1'b1;
        #(CORE_HIGH_PS) clk = 1'b0;
    end

    initial begin
        #(RING_PHASE_PS);
        forever #(RING_HALF_PS) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Judged outputs
    // ------------------------------------------------------------------------

    localparam int OUTPUTS = 9;

    bit          judging;
    string       phase = "start";
    string       names [OUTPUTS] = '{"key_credit", "res_valid", "scan_out", "ring_out_frame",
                                     "ring_out_data", "u_part0.rsp_valid", "u_part1.rsp_valid",
                                     "u_part2.rsp_valid", "u_part3.rsp_valid"};
    bit          unknown [OUTPUTS];
    string       first [OUTPUTS];
    int          credits;
    int          results;
    logic [66:0] result;

    function automatic void judge(int index, bit is_unknown);
        if (judging && is_unknown && !unknown[index]) begin
            unknown[index] = 1'b1;
            first[index]   = $sformatf("unknown at %0t ps (%s)", $time, phase);
        end
    endfunction

    // Outputs are sampled half a period after the edge that launches them
    always @(negedge clk) begin
        judge(0, $isunknown(key_credit));
        judge(1, $isunknown(res_valid));
        judge(2, $isunknown(scan_out));
        judge(5, $isunknown(dut.u_part0.rsp_valid));
        judge(6, $isunknown(dut.u_part1.rsp_valid));
        judge(7, $isunknown(dut.u_part2.rsp_valid));
        judge(8, $isunknown(dut.u_part3.rsp_valid));
        if (judging && key_credit === 1'b1)
            credits++;
        if (judging && res_valid === 1'b1) begin
            results++;
            result = res_data;
        end
    end

    always @(negedge ring_clk) begin
        judge(3, $isunknown(ring_out_frame));
        judge(4, $isunknown(ring_out_data));
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #(TIMEOUT_PS);
        $display("FAIL  time-out in phase %s", phase);
        $display("0 passed, 1 failed");
        $fatal(1, "time-out");
    end

    initial begin
        int failed;

        // +from_start judges before reset too, to see the check report
        // unknown outputs
        judging = $test$plusargs("from_start");

        // Both resets while the data inputs stay unknown
        #2000;
        phase      = "reset";
        scan_en    = 1'b0;
        test_mode  = 1'b0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_PS / 2);
        key_valid     = 1'b0;
        ring_in_frame = 1'b0;
        #(RESET_PS / 2);

        // A lookup's length depends on its descriptors and codes, so with
        // unknown tables its response is rightly unknown. The key's four descriptors are loaded
        // as empty bitmaps once the reset holds the memory ports, so that
        // the lookup ends as a miss in its first step. Codes and actions
        // stay unknown.
        dut.u_desc0.u_macro.words[1] = '0;
        dut.u_desc1.u_macro.words[2] = '0;
        dut.u_desc2.u_macro.words[3] = '0;
        dut.u_desc3.u_macro.words[4] = '0;
        judging = 1'b1;
        phase   = "end of reset";
        @(posedge clk);
        rst_n = 1'b1;
        @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (20) @(posedge clk);

        // One key after the first credit
        phase = "key";
        wait (credits > 0);
        @(posedge clk);
        #100;
        key_valid = 1'b1;
        key_data  = {8'd1, 8'd2, 8'd3, 8'd4, 16'h00a5};
        @(posedge clk);
        #100;
        key_valid = 1'b0;
        key_data  = 'x;
        repeat (200) @(posedge clk);

        failed = 0;
        foreach (names[index]) begin
            if (unknown[index]) begin
                $display("FAIL  %-18s %s", names[index], first[index]);
                failed++;
            end else begin
                $display("PASS  %-18s known", names[index]);
            end
        end
        $display("credits %0d, results %0d, last result %h", credits, results, result);
        $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
        if (failed)
            $fatal(1, "unknown control outputs");
        $finish;
    end

endmodule
