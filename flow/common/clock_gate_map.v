// ----------------------------------------------------------------------------
// clock_gate_map.v    Maps acl_clock_gate onto the kit's ICG
// ----------------------------------------------------------------------------

(* techmap_celltype = "acl_clock_gate" *)
module acl_clock_gate_map (
    input  clk,
    input  enable,
    input  test_enable,
    output clk_gated
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_gated)
    );

endmodule
