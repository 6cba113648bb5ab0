// ============================================================================
// nde_linebuf.sv : eight line-buffer banks and raster write select
// ============================================================================

module nde_linebuf (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic [7:0]    bank_read,
    input  logic [71:0]   bank_read_addr,
    output logic [511:0]  bank_read_data,

    input  logic          rast_valid,
    input  logic [2:0]    rast_bank,
    input  logic [8:0]    rast_addr,
    input  logic [63:0]   rast_data,
    output logic          rast_taken
);

    // A gather read takes the bank's cycle and the raster write waits.
    assign rast_taken = rast_valid && !bank_read[rast_bank];

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic write;

        assign write = rast_valid && (rast_bank == 3'(b)) && !bank_read[b];

        nde_bank u_bank (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .read       (bank_read[b]),
            .read_addr  (bank_read_addr[9*b +: 9]),
            .write      (write),
            .write_addr (rast_addr),
            .write_data (rast_data),
            .read_data  (bank_read_data[64*b +: 64])
        );
    end

    // The raster writes the one slot that no row reads, so a write that waits
    // for a read on its bank always targets the other half.
    a_other_half : assert property (@(posedge clk) disable iff (!rst_n)
        (rast_valid && bank_read[rast_bank]) |-> (rast_addr[8] != bank_read_addr[9*rast_bank + 8]));

endmodule
