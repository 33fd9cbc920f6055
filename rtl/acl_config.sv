// ----------------------------------------------------------------------------
// acl_config.sv    Core side of ring writes
// ----------------------------------------------------------------------------

module acl_config
    import acl_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_request,
    input  logic [1:0]  write_command,
    input  logic [10:0] write_address,
    input  logic [63:0] write_data,
    output logic        write_ack,
    output logic        descriptor_write,
    output logic        action_write,
    output logic        write_done,
    output logic [10:0] target_address,
    output logic [63:0] target_data,
    output logic        cfg_valid
);

    logic       request;
    logic       start;
    logic [2:0] step;
    logic [1:0] command;
    logic       capture_clk;

    acl_sync u_request_sync (
        .clk      (clk),
        .async_in (write_request),
        .sync_out (request)
    );

    // Handshake
    // Step 1 writes a descriptor or an action. A code write leaves the cfg
    // register in step 2 and is captured by the partitions' code memories at
    // the end of step 3, so the acknowledge rises at the end of step 4. A
    // request still high after a core reset is served again.
    assign start      = request & ~write_ack & (step == 3'd0);
    assign write_done = (step == 3'd4);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step      <= '0;
            write_ack <= 1'b0;
            cfg_valid <= 1'b0;
        end else begin
            if (write_done)
                step <= '0;
            else if (start || step != 3'd0)
                step <= step + 1'b1;
            if (write_done)
                write_ack <= 1'b1;
            else if (!request)
                write_ack <= 1'b0;
            cfg_valid <= (step == 3'd1) && command == COMMAND_CODE;
        end
    end

    // Write held for the memories
    // The ring side keeps these stable from before its request until the
    // acknowledge, so they are sampled on the synchronized request alone.
    acl_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .clk_gated   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        command        <= write_command;
        target_address <= write_address;
        target_data    <= write_data;
    end

    assign descriptor_write = (step == 3'd1) && command == COMMAND_DESCRIPTOR;
    assign action_write     = (step == 3'd1) && command == COMMAND_ACTION;

endmodule
