// ============================================================================
// nde_sync2.sv : two-flop synchronizer, IHP cells
// ============================================================================

module nde_sync2 (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic meta;

    sg13g2_dfrbpq_1 stage0 (
        .CLK     (clk),
        .D       (d),
        .RESET_B (rst_n),
        .Q       (meta)
    );

    sg13g2_dfrbpq_1 stage1 (
        .CLK     (clk),
        .D       (meta),
        .RESET_B (rst_n),
        .Q       (q)
    );

endmodule
