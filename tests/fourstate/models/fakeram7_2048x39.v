// ----------------------------------------------------------------------------
// fakeram7_2048x39.v    Four-state model of the action memory
// ----------------------------------------------------------------------------

// A write replaces the word, where the kit's model ORs it into the old one.
// A write that may happen at an unknown address spoils every word.
module fakeram7_2048x39 (
    output reg  [38:0] rd_out,
    input  wire [10:0] addr_in,
    input  wire        we_in,
    input  wire [38:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [38:0] words [0:2047];
    integer index;

    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            words[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            for (index = 0; index < 2048; index = index + 1)
                words[index] <= {39{1'bx}};
        end

        // Disabled, the kit's model drives an unknown word
        if (ce_in === 1'b1)
            rd_out <= words[addr_in];
        else
            rd_out <= {39{1'bx}};
    end

endmodule
