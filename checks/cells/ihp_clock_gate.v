// ============================================================================
// ihp_clock_gate.v : IHP clock gate models for netlist simulation
// ============================================================================

// Models written from Liberty leave out the integrated clock gates. These
// follow the cells' state tables, with the latch open while CLK is low.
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

module sg13g2_lgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK
);

    reg enable;

    always @(CLK or GATE)
        if (!CLK)
            enable <= GATE;

    assign GCLK = CLK & enable;

endmodule
