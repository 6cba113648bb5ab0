// ============================================================================
// nde_clkgate.sv : clock gate with test enable, IHP cell
// ============================================================================

module nde_clkgate (
    input  logic clk,
    input  logic en,
    input  logic test_en,
    output logic gclk
);

    sg13g2_slgcp_1 u_icg (
        .GATE (en),
        .SCE  (test_en),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
