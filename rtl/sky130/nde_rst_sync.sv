// ============================================================================
// nde_rst_sync.sv : reset synchronizer with test bypass, sky130 cells
// ============================================================================

module nde_rst_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic released;

    sky130_fd_sc_hd__dfrtp_1 stage0 (
        .CLK     (clk),
        .D       (1'b1),
        .RESET_B (arst_n),
        .Q       (meta)
    );

    sky130_fd_sc_hd__dfrtp_1 stage1 (
        .CLK     (clk),
        .D       (meta),
        .RESET_B (arst_n),
        .Q       (released)
    );

    assign rst_n = test_mode ? arst_n : released;

endmodule
