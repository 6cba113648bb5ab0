// ============================================================================
// sky130_cells.v : simulation models of the sky130 cells in the RTL
// ============================================================================

// Clock gate with test enable. The latch is open while CLK is low, so a
// change of GATE at a rising edge acts from the next edge.
module sky130_fd_sc_hd__sdlclkp_1 (
    output wire GCLK,
    input  wire SCE,
    input  wire GATE,
    input  wire CLK
);

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

// Flop with asynchronous active-low reset
module sky130_fd_sc_hd__dfrtp_1 (
    output reg  Q,
    input  wire CLK,
    input  wire D,
    input  wire RESET_B
);

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= D;

endmodule
