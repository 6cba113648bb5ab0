// ============================================================================
// nde_clkgate.sv : clock gate with test enable, sky130 cell
// ============================================================================

module nde_clkgate (
    input  logic clk,
    input  logic en,
    input  logic test_en,
    output logic gclk
);

    sky130_fd_sc_hd__sdlclkp_1 u_icg (
        .GATE (en),
        .SCE  (test_en),
        .CLK  (clk),
        .GCLK (gclk)
    );

endmodule
