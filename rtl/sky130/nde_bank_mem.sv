// ============================================================================
// nde_bank_mem.sv : line-buffer bank, two sky130 SRAMs side by side
// ============================================================================

module nde_bank_mem (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // Port 0 serves the bank, port 1 is deselected
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram_low (
        .clk0   (clk),
        .csb0   (!en),
        .web0   (!we),
        .wmask0 (4'hF),
        .addr0  (addr),
        .din0   (wdata[31:0]),
        .dout0  (rdata[31:0]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram_high (
        .clk0   (clk),
        .csb0   (!en),
        .web0   (!we),
        .wmask0 (4'hF),
        .addr0  (addr),
        .din0   (wdata[63:32]),
        .dout0  (rdata[63:32]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

endmodule
