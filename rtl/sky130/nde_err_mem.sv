// ============================================================================
// nde_err_mem.sv : error-row memory, two sky130 SRAMs
// ============================================================================

module nde_err_mem (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [63:0] rd_data,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [63:0] wr_data
);

    // Port 0 writes, port 1 reads
    for (genvar h = 0; h < 2; h++) begin : g_half
        sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
            .clk0   (clk),
            .csb0   (!wr_en),
            .web0   (1'b0),
            .wmask0 (4'hF),
            .addr0  (wr_addr),
            .din0   (wr_data[32*h +: 32]),
            .dout0  (),
            .clk1   (clk),
            .csb1   (!rd_en),
            .addr1  (rd_addr),
            .dout1  (rd_data[32*h +: 32])
        );
    end

endmodule
