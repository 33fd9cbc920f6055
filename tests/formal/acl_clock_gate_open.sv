// ----------------------------------------------------------------------------
// acl_clock_gate_open.sv    Clock gate model that is always open
// ----------------------------------------------------------------------------

// Every register of the proof then captures in every cycle
module acl_clock_gate (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic clk_gated
);

    assign clk_gated = clk;

endmodule
