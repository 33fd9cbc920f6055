// ----------------------------------------------------------------------------
// acl_status_age_tb.sv    Age of the status copy after long read frames
// ----------------------------------------------------------------------------
// The copy that a status read returns was taken no more than 24 ring_clk
// cycles before the read's header (datasheet, section 4.3; interface
// description, section 5.4), whatever the length of the block's earlier read
// frames. Each case sends, at hop 0, a read L of counter 5 (cycles) with
// EXTRA words beyond its command, then two minimal reads M and R of counter
// 5 with GAP low words between them. A last case sends two long reads, then
// minimal reads with a frame for a later block between them. Every read's
// copy is judged.
//
// Counter 5 counts the core cycles out of reset. The bench counts the core
// edges after rst_n rises, which the counter trails by the reset
// synchronizer's few cycles, so a copy taken at time t reads between the
// bench's count at t less SYNC_SLACK and its count at t. A read passes when
// its value is at least the bench's count 24 ring cycles before its header,
// less SYNC_SLACK, and at most the count at its header. SYNC_SLACK is 8 core
// cycles, under one ring cycle, so a copy one ring cycle too old fails.

`timescale 1ps / 1ps

module acl_status_age_tb;

    localparam int CORE_LOW_PS  = 470;
    localparam int CORE_HIGH_PS = 471;
    localparam int RING_HALF_PS = 5000;
    localparam int RING_PS      = 2 * RING_HALF_PS;
    localparam int AGE_LIMIT    = 24;       // ring cycles
    localparam int SYNC_SLACK   = 8;        // core cycles
    localparam int SETTLE       = 40;       // low words before each case
    localparam int READS        = 64;
    localparam int EDGES        = 8192;

    logic        clk      = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n    = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        scan_en  = 1'b0;
    logic        test_mode = 1'b0;
    logic [19:0] scan_in  = '0;
    logic [19:0] scan_out;
    logic        key_valid = 1'b0;
    logic [47:0] key_data = '0;
    logic        key_credit;
    logic        res_valid;
    logic [66:0] res_data;
    logic [15:0] ring_in_data  = '0;
    logic        ring_in_frame = 1'b0;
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
    // Clocks and the bench's count of core cycles
    // ------------------------------------------------------------------------

    always begin
        #(CORE_LOW_PS) clk = 1'b1;
        #(CORE_HIGH_PS) clk = 1'b0;
    end

    initial begin
        #(RING_PS / 3);
        forever #(RING_HALF_PS) ring_clk = ~ring_clk;
    end

    longint core_count = 0;
    always @(posedge clk)
        if (rst_n)
            core_count <= core_count + 1;

    // Bench count at each ring edge, numbered from the first
    longint ring_edge = 0;
    longint count_at [EDGES];
    always @(posedge ring_clk) begin
        if (ring_edge < EDGES)
            count_at[ring_edge] = core_count;
        ring_edge++;
    end

    // ------------------------------------------------------------------------
    // Ring input: one word a cycle, driven after the falling edge
    // ------------------------------------------------------------------------

    int     reads_sent = 0;
    longint header_edge [READS];
    string  read_name [READS];

    // The word driven now is sampled at the next rising edge
    task automatic word(input bit frame, input logic [15:0] data);
        @(negedge ring_clk);
        ring_in_frame = frame;
        ring_in_data  = frame ? data : '0;
    endtask

    task automatic low(input int count);
        repeat (count)
            word(1'b0, '0);
    endtask

    // A read of counter 5 with extra words beyond its command
    task automatic status_read(input string name, input int extra);
        if (reads_sent == READS)
            $fatal(1, "bench: more than %0d reads", READS);
        // The header is sampled at the rising edge after the fall that
        // drives it, which is the edge numbered ring_edge once it is driven
        word(1'b1, 16'h0180 | 16'(reads_sent & 8'h7F));
        read_name[reads_sent]   = name;
        header_edge[reads_sent] = ring_edge;
        reads_sent++;
        word(1'b1, 16'h0005);
        word(1'b1, 16'hA5A5);
        word(1'b1, 16'h5A5A);
        for (int index = 0; index < extra; index++)
            word(1'b1, 16'(16'h1234 + index));
    endtask

    // A write frame for the block three hops on, which this block forwards
    task automatic other_frame();
        word(1'b1, 16'h1900);
        word(1'b1, 16'h0020);
        word(1'b1, 16'h0001);
        word(1'b1, 16'h0002);
    endtask

    // ------------------------------------------------------------------------
    // Ring output: each forwarded read's words 2 and 3, in order
    // ------------------------------------------------------------------------

    int          reads_seen = 0;
    int          out_position = 0;
    bit          out_read;
    logic [15:0] out_low;
    logic [31:0] value [READS];

    always @(negedge ring_clk) begin
        if (!ring_out_frame) begin
            out_position = 0;
        end else begin
            if (out_position == 0)
                out_read = ring_out_data[8:7] == 2'b11 && ring_out_data[15:11] == '0;
            if (out_read && out_position == 2)
                out_low = ring_out_data;
            if (out_read && out_position == 3) begin
                value[reads_seen] = {ring_out_data, out_low};
                reads_seen++;
            end
            out_position++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int extra_words [5] = '{0, 20, 40, 80, 150};

    initial begin
        int     failed;
        int     passed;
        longint oldest;
        longint newest;
        real    age;

        // Both resets, released one domain after the other
        repeat (8) @(posedge ring_clk);
        #1000;
        ring_rst_n = 1'b1;
        repeat (12) @(posedge clk);
        #100;
        rst_n = 1'b1;
        low(SETTLE + AGE_LIMIT);

        // L with EXTRA words, then M and R with GAP low words between them
        for (int gap = 1; gap <= 3; gap++)
            foreach (extra_words[index]) begin
                low(SETTLE);
                status_read($sformatf("L, %0d extra words", extra_words[index]), extra_words[index]);
                low(1);
                status_read($sformatf("M after L of %0d extra words", extra_words[index]), 0);
                low(gap);
                status_read($sformatf("R %0d low words after M, L of %0d extra words", gap, extra_words[index]), 0);
                low(1);
            end

        // Two long reads, then minimal reads with another block's frame
        // between them
        low(SETTLE);
        status_read("first of two long reads", 40);
        low(1);
        status_read("second of two long reads", 40);
        low(1);
        for (int read = 0; read < 4; read++) begin
            status_read($sformatf("minimal read %0d after two long reads", read), 0);
            low(1);
            other_frame();
            low(1);
        end
        low(SETTLE);

        if (reads_seen != reads_sent)
            $fatal(1, "bench: %0d reads sent, %0d seen at the output", reads_sent, reads_seen);

        failed = 0;
        passed = 0;
        for (int read = 0; read < reads_sent; read++) begin
            oldest = count_at[header_edge[read] - AGE_LIMIT] - SYNC_SLACK;
            newest = count_at[header_edge[read]];
            age    = real'(newest - longint'(value[read])) * real'(CORE_LOW_PS + CORE_HIGH_PS) / real'(RING_PS);
            if (longint'(value[read]) < oldest || longint'(value[read]) > newest) begin
                $display("FAIL  %-46s cycles %0d, expected %0d to %0d: copy %0.1f ring cycles older than the header",
                         read_name[read], value[read], oldest, newest, age);
                failed++;
            end else begin
                $display("PASS  %-46s cycles %0d, copy %0.1f ring cycles older than the header",
                         read_name[read], value[read], age);
                passed++;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed)
            $fatal(1, "status copies older than %0d ring cycles", AGE_LIMIT);
        $finish;
    end

    initial begin
        #(longint'(EDGES - 16) * RING_PS);
        $display("FAIL  time-out");
        $display("0 passed, 1 failed");
        $fatal(1, "time-out");
    end

endmodule
