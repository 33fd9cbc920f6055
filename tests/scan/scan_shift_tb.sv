// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// scan_lengths.svh gives CHAINS, LONGEST and chain_length() from the
// stitch's record
module scan_shift_tb;

    `include "scan_lengths.svh"

    localparam int MARGIN  = 16;
    localparam int PATTERN = LONGEST + MARGIN;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #5 clk = ~clk;

    // Functional inputs float, since SE selects SI in every flop. Both
    // clocks of the top share one waveform, as no chain crosses domains.
    `SCAN_TOP dut (
        .clk       (clk),
`ifdef SCAN_RING_CLOCK
        .ring_clk  (clk),
`endif
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    logic [PATTERN-1:0] pattern [CHAINS];
    int errors [CHAINS];
    int unknown [CHAINS];
    int checked [CHAINS];
    int passed = 0;
    int source;
    logic expected;
    int failed = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < PATTERN; bit_index++)
                pattern[chain][bit_index] = $urandom_range(1);
            errors[chain] = 0;
            unknown[chain] = 0;
            checked[chain] = 0;
        end

        // After edge k the chain's end holds bit k - LENGTH, inverted once
        // for every stage, because SDFH has only QN.
        for (int edge_count = 0; edge_count < PATTERN + LONGEST; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                source = edge_count - chain_length(chain);
                if (source >= 0 && source < PATTERN) begin
                    expected = pattern[chain][source] ^ (chain_length(chain) % 2 == 1);
                    checked[chain]++;
                    if ($isunknown(scan_out[chain]))
                        unknown[chain]++;
                    else if (scan_out[chain] !== expected)
                        errors[chain]++;
                end
                scan_in[chain] = edge_count < PATTERN ? pattern[chain][edge_count] : 1'b0;
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (checked[chain] == PATTERN && errors[chain] == 0 && unknown[chain] == 0) begin
                $display("PASS  chain %0d: %0d flops, %0d bits out after %0d edges",
                         chain, chain_length(chain), checked[chain], chain_length(chain));
                passed++;
            end else begin
                $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown",
                         chain, chain_length(chain), errors[chain], checked[chain], unknown[chain]);
                failed++;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
