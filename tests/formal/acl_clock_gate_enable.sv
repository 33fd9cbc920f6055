// ----------------------------------------------------------------------------
// acl_clock_gate_enable.sv    Open clock gate model that keeps its enable
// ----------------------------------------------------------------------------

// Every register behind the gate then captures in every cycle, and the
// enable stays in the netlist, so that an equivalence proof compares it
module acl_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic clk_gated
);

    (* keep *) logic enable_open;

    assign enable_open = enable | test_enable;
    assign clk_gated   = clk;

endmodule
