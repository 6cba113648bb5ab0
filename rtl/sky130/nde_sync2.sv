// ============================================================================
// nde_sync2.sv : two-flop synchronizer, sky130 cells
// ============================================================================

module nde_sync2 (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic meta;

    sky130_fd_sc_hd__dfrtp_1 stage0 (
        .CLK     (clk),
        .D       (d),
        .RESET_B (rst_n),
        .Q       (meta)
    );

    sky130_fd_sc_hd__dfrtp_1 stage1 (
        .CLK     (clk),
        .D       (meta),
        .RESET_B (rst_n),
        .Q       (q)
    );

endmodule
