// ----------------------------------------------------------------------------
// acl_clock_gate.sv    Latch-based clock gate with test enable
// ----------------------------------------------------------------------------

module acl_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic clk_gated
);

    logic enable_latched;

    // Synthesis maps this module onto the kit's integrated clock gate
    always_latch begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign clk_gated = clk & enable_latched;

endmodule
