// ----------------------------------------------------------------------------
// acl_result.sv    Action memory port and result registers
// ----------------------------------------------------------------------------

module acl_result
    import acl_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    retire_valid,
    input  logic                    retire_hit,
    input  logic [RULE_WIDTH-1:0]   retire_rule,
    input  logic [15:0]             retire_tag,
    input  logic                    write_valid,
    input  logic [RULE_WIDTH-1:0]   write_rule,
    input  logic [ACTION_WIDTH-1:0] write_data,
    output logic                    memory_enable,
    output logic                    memory_write,
    output logic [RULE_WIDTH-1:0]   memory_address,
    output logic [ACTION_WIDTH-1:0] memory_write_data,
    input  logic [ACTION_WIDTH-1:0] memory_read_data,
    output logic                    retired,
    output logic                    result_hit,
    output logic                    result_miss,
    output logic                    res_valid,
    output logic [66:0]             res_data
);

    logic                    read_hit;
    logic [RULE_WIDTH-1:0]   read_rule;
    logic [15:0]             read_tag;
    logic                    action_valid;
    logic                    action_hit;
    logic [RULE_WIDTH-1:0]   action_rule;
    logic [15:0]             action_tag;
    logic [ACTION_WIDTH-1:0] action;
    logic                    result_clk;

    // Action memory
    // A miss leaves the memory idle and returns action 0.
    assign memory_enable     = (retire_valid & retire_hit) | write_valid;
    assign memory_write      = write_valid;
    assign memory_address    = write_valid ? write_rule : retire_rule;
    assign memory_write_data = write_data;

    // Retired entry, beside the memory read
    always_ff @(posedge clk) begin
        if (!rst_n)
            retired <= 1'b0;
        else
            retired <= retire_valid;
    end

    always_ff @(posedge clk) begin
        read_hit  <= retire_hit;
        read_rule <= retire_rule;
        read_tag  <= retire_tag;
    end

    // Action registered
    always_ff @(posedge clk) begin
        if (!rst_n)
            action_valid <= 1'b0;
        else
            action_valid <= retired;
    end

    always_ff @(posedge clk) begin
        action_hit  <= read_hit;
        action_rule <= read_rule;
        action_tag  <= read_tag;
        action      <= read_hit ? memory_read_data : '0;
    end

    assign result_hit  = action_valid & action_hit;
    assign result_miss = action_valid & ~action_hit;

    // Result port
    always_ff @(posedge clk) begin
        if (!rst_n)
            res_valid <= 1'b0;
        else
            res_valid <= action_valid;
    end

    acl_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (action_valid),
        .test_enable (scan_en),
        .clk_gated   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        res_data <= {action, action_rule, action_hit, action_tag};
    end

endmodule
