// ----------------------------------------------------------------------------
// acl_part_pkg.sv    Partition constants and bit search functions
// ----------------------------------------------------------------------------

package acl_part_pkg;

    // Sizes
    localparam int FIELDS      = 4;
    localparam int ADDR_WIDTH  = 9;
    localparam int COUNT_WIDTH = 10;
    localparam int RULE_WIDTH  = 11;
    localparam int SLOT_WIDTH  = 6;
    localparam int CODE_WIDTH  = 64;
    localparam int INDICES     = 4;
    localparam int QUEUE_DEPTH = 4;
    localparam int QUEUE_INDEX = 2;

    // Code types
    localparam logic [1:0] TYPE_FILL     = 2'b00;
    localparam logic [1:0] TYPE_LITERAL  = 2'b01;
    localparam logic [1:0] TYPE_SPARSE   = 2'b10;
    localparam logic [1:0] TYPE_RESERVED = 2'b11;

    // Lowest set bit, 3 when none is set
    function automatic logic [1:0] lowest_of_4(input logic [3:0] bits);
        casez (bits)
            4'b???1: lowest_of_4 = 2'd0;
            4'b??10: lowest_of_4 = 2'd1;
            4'b?100: lowest_of_4 = 2'd2;
            default: lowest_of_4 = 2'd3;
        endcase
    endfunction

    function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
        if (|bits[3:0])
            lowest_of_8 = {1'b0, lowest_of_4(bits[3:0])};
        else
            lowest_of_8 = {1'b1, lowest_of_4(bits[7:4])};
    endfunction

    // Bytes are searched in parallel and then selected, to keep the depth
    // near five gates instead of a 32-deep priority chain.
    function automatic logic [4:0] lowest_of_32(input logic [31:0] bits);
        logic [3:0]      byte_any;
        logic [3:0][2:0] byte_lowest;
        logic [1:0]      byte_index;
        for (int b = 0; b < 4; b++) begin
            byte_any[b]    = |bits[8*b +: 8];
            byte_lowest[b] = lowest_of_8(bits[8*b +: 8]);
        end
        byte_index   = lowest_of_4(byte_any);
        lowest_of_32 = {byte_index, byte_lowest[byte_index]};
    endfunction

    function automatic logic [4:0] highest_of_32(input logic [31:0] bits);
        logic [31:0] reversed;
        for (int i = 0; i < 32; i++)
            reversed[i] = bits[31-i];
        highest_of_32 = ~lowest_of_32(reversed);
    endfunction

endpackage
