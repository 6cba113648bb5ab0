// ============================================================================
// foreign_cells_sky130_buffer.v : IHP netlist with one sky130 buffer
// ============================================================================

module nde_top (clk, rst_n, raster_valid, raster_ready);
 input clk;
 input rst_n;
 input raster_valid;
 output raster_ready;

 wire valid_held;
 wire valid_buffered;

 sg13g2_dfrbpq_1 \u_raster.valid_held$_DFF_PN0_  (.Q(valid_held),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(raster_valid));
 sky130_fd_sc_hd__buf_1 hold1 (.A(valid_held),
    .X(valid_buffered));
 sg13g2_buf_2 output1 (.A(valid_buffered),
    .X(raster_ready));
endmodule
