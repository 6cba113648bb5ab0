// ============================================================================
// nde_rst_sync.sv : reset synchronizer with test bypass, IHP cells
// ============================================================================

module nde_rst_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic released;

    sg13g2_dfrbpq_1 stage0 (
        .CLK     (clk),
        .D       (1'b1),
        .RESET_B (arst_n),
        .Q       (meta)
    );

    sg13g2_dfrbpq_1 stage1 (
        .CLK     (clk),
        .D       (meta),
        .RESET_B (arst_n),
        .Q       (released)
    );

    assign rst_n = test_mode ? arst_n : released;

endmodule
