// ----------------------------------------------------------------------------
// acl_top_tb.sv    Self-checking testbench of the lookup engine
// ----------------------------------------------------------------------------

module acl_top_tb;

    // ------------------------------------------------------------------------
    // Ports of the design
    // ------------------------------------------------------------------------
    logic        clk           = 1'b0;
    logic        ring_clk      = 1'b0;
    logic        rst_n         = 1'b1;
    logic        ring_rst_n    = 1'b1;
    logic        scan_en       = 1'b0;
    logic        test_mode     = 1'b0;
    logic [19:0] scan_in       = '0;
    logic [19:0] scan_out;
    logic        key_valid     = 1'b0;
    logic [47:0] key_data      = '0;
    logic        key_credit;
    logic        res_valid;
    logic [66:0] res_data;
    logic [15:0] ring_in_data  = '0;
    logic        ring_in_frame = 1'b0;
    logic [15:0] ring_out_data;
    logic        ring_out_frame;

    // ------------------------------------------------------------------------
    // Inputs as the design sees them
    // ------------------------------------------------------------------------
    // Class tasks write the inputs above, and Verilator orders no logic after
    // a write made inside a class: a netlist gate between such an input and a
    // flop keeps its old value until another of its inputs changes. A copy
    // made by a process of this module is ordered as usual. It must be
    // nonblocking: Verilator turns a blocking copy into one more such gate.
    logic        design_rst_n         = 1'b1;
    logic        design_ring_rst_n    = 1'b1;
    logic        design_test_mode     = 1'b0;
    logic        design_key_valid     = 1'b0;
    logic [47:0] design_key_data      = '0;
    logic [15:0] design_ring_in_data  = '0;
    logic        design_ring_in_frame = 1'b0;

    always @(rst_n)         design_rst_n         <= rst_n;
    always @(ring_rst_n)    design_ring_rst_n    <= ring_rst_n;
    always @(test_mode)     design_test_mode     <= test_mode;
    always @(key_valid)     design_key_valid     <= key_valid;
    always @(key_data)      design_key_data      <= key_data;
    always @(ring_in_data)  design_ring_in_data  <= ring_in_data;
    always @(ring_in_frame) design_ring_in_frame <= ring_in_frame;

    acl_top dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (design_rst_n),
        .ring_rst_n     (design_ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (design_test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .key_valid      (design_key_valid),
        .key_data       (design_key_data),
        .key_credit     (key_credit),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .ring_in_data   (design_ring_in_data),
        .ring_in_frame  (design_ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    localparam real RING_PERIOD_NS = 10.0;
    localparam real RING_PHASE_NS  = 3.7;

    real core_period_ns = 0.941;
    real core_low_ns;
    real core_high_ns;

    // The two halves are rounded apart to whole picoseconds, so that the
    // period stays exactly as given.
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.941;
        core_low_ns  = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
        core_high_ns = core_period_ns - core_low_ns;
        forever begin
            #(core_low_ns) clk = 1'b1;
            #(core_high_ns) clk = 1'b0;
        end
    end

    // Ring clock phase chosen so that its edges rarely meet the core's
    initial begin
        #(RING_PHASE_NS);
        forever begin
            #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Bench
    // ------------------------------------------------------------------------
    `include "acl_tb_state.svh"

    // Every task is a static member of this class. Verilator then compiles
    // each task once, where it would inline a module's task into every caller
    // and build one process of several megabytes.
    class bench;
        `include "acl_tb_common.svh"
        `include "acl_tb_core.svh"
        `include "acl_tb_ring.svh"
        `include "acl_tb_table.svh"
        `include "acl_tb_cases.svh"
        `include "acl_tb_tests.svh"
    endclass

    `include "acl_tb_processes.svh"

endmodule
