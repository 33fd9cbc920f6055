// ----------------------------------------------------------------------------
// acl_reset_sync.sv    Reset synchronizer with synchronous assertion
// ----------------------------------------------------------------------------

module acl_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic meta;
    logic released;
    logic selected;
    logic assert1;
    logic assert2;

    // Asynchronous clear, synchronous release
    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            meta     <= 1'b0;
            released <= 1'b0;
        end else begin
            meta     <= 1'b1;
            released <= meta;
        end
    end

    assign selected = test_mode ? rst_n_async : released;

    // Two plain stages make assertion synchronous as well, so that every
    // functional flop sees the reset change on one clock edge.
    always_ff @(posedge clk) begin
        assert1 <= selected;
        assert2 <= assert1;
    end

    assign rst_n_sync = assert2;

endmodule
