// ============================================================================
// scan_swapped_flops.v : head and register chains trade their middle flops
// ============================================================================

module nde_top (clk, rst_n, head_clk, head_rst_n, reg_clk, reg_rst_n,
    raster_valid, raster_data, raster_ready, enc_tick,
    reg_req, reg_wr, reg_addr, reg_wdata, reg_ack, reg_rdata,
    head_valid, head_data, head_last, head_ready,
    test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input head_clk;
 input head_rst_n;
 input reg_clk;
 input reg_rst_n;
 input raster_valid;
 input [63:0] raster_data;
 output raster_ready;
 input enc_tick;
 input reg_req;
 input reg_wr;
 input [11:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 output head_valid;
 output [7:0] head_data;
 output head_last;
 input head_ready;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire zero;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_q2;
 wire chain5_q0;
 wire chain5_q1;
 wire chain5_q2;
 wire chain6_q0;
 wire chain6_q1;
 wire chain6_q2;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_q2;

 sg13g2_tielo tie (.L_LO(zero));
 sg13g2_sdfrbpq_1 \u_chain0.flop[0]  (.Q(chain0_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain0.flop[1]  (.Q(chain0_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain0_q0),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain0.flop[2]  (.Q(chain0_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain0_q1),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain1.flop[0]  (.Q(chain1_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain1.flop[1]  (.Q(chain1_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain1_q0),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain1.flop[2]  (.Q(chain1_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain1_q1),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain2.flop[0]  (.Q(chain2_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain2.flop[1]  (.Q(chain2_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain2_q0),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain2.flop[2]  (.Q(chain2_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain2_q1),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain3.flop[0]  (.Q(chain3_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain3.flop[1]  (.Q(chain3_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain3_q0),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain3.flop[2]  (.Q(chain3_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain3_q1),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain4.flop[0]  (.Q(chain4_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[4]),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain4.flop[1]  (.Q(chain4_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain4_q0),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain4.flop[2]  (.Q(chain4_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain4_q1),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain5.flop[0]  (.Q(chain5_q0),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[5]),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain5.flop[1]  (.Q(chain5_q1),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain5_q0),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain5.flop[2]  (.Q(chain5_q2),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(chain5_q1),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain6.flop[0]  (.Q(chain6_q0),
    .CLK(head_clk),
    .RESET_B(head_rst_n),
    .SCD(scan_in[6]),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain6.flop[1]  (.Q(chain7_q1),
    .CLK(head_clk),
    .RESET_B(head_rst_n),
    .SCD(chain7_q0),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain6.flop[2]  (.Q(chain6_q2),
    .CLK(head_clk),
    .RESET_B(head_rst_n),
    .SCD(chain6_q1),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain7.flop[0]  (.Q(chain7_q0),
    .CLK(reg_clk),
    .RESET_B(reg_rst_n),
    .SCD(scan_in[7]),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain7.flop[1]  (.Q(chain6_q1),
    .CLK(reg_clk),
    .RESET_B(reg_rst_n),
    .SCD(chain6_q0),
    .D(zero),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain7.flop[2]  (.Q(chain7_q2),
    .CLK(reg_clk),
    .RESET_B(reg_rst_n),
    .SCD(chain7_q1),
    .D(zero),
    .SCE(scan_en));

 assign scan_out[0] = chain0_q2;
 assign scan_out[1] = chain1_q2;
 assign scan_out[2] = chain2_q2;
 assign scan_out[3] = chain3_q2;
 assign scan_out[4] = chain4_q2;
 assign scan_out[5] = chain5_q2;
 assign scan_out[6] = chain6_q2;
 assign scan_out[7] = chain7_q2;
endmodule
