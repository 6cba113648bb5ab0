// ============================================================================
// ihp_clock_gate.v : IHP clock gate model for netlist simulation
// ============================================================================

// Models written from Liberty leave out the integrated clock gate. This one
// follows the cell's state table, with the latch open while CLK is low.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire SCE,
    input  wire CLK
);

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
