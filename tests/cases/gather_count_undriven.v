// ============================================================================
// gather_count_undriven.v : staging mux with an undriven select
// ============================================================================

module nde_top (clk, rst_n, pixel);
 input clk;
 input rst_n;
 output pixel;

 wire \u_linebuf.g_bank[0].u_bank.read_data[0] ;
 wire \u_linebuf.g_bank[1].u_bank.read_data[0] ;
 wire row_data;
 wire row_select;
 wire \u_gather.g_segment[0].g_slot[0].g_row[0].word[0] ;

 sg13g2_dfrbpq_1 \u_linebuf.g_bank[0].u_bank.read_data[0]$_DFF_PP0_  (.Q(\u_linebuf.g_bank[0].u_bank.read_data[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(\u_linebuf.g_bank[1].u_bank.read_data[0] ));
 sg13g2_dfrbpq_1 \u_linebuf.g_bank[1].u_bank.read_data[0]$_DFF_PP0_  (.Q(\u_linebuf.g_bank[1].u_bank.read_data[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(\u_linebuf.g_bank[0].u_bank.read_data[0] ));
 sg13g2_mux2_1 row_mux (.A0(\u_linebuf.g_bank[0].u_bank.read_data[0] ),
    .A1(\u_linebuf.g_bank[1].u_bank.read_data[0] ),
    .S(row_select),
    .X(row_data));
 sg13g2_dfrbpq_1 \u_gather.g_segment[0].g_slot[0].g_row[0].word[0]$_DFF_PP0_  (.Q(\u_gather.g_segment[0].g_slot[0].g_row[0].word[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(row_data));
 sg13g2_dfrbpq_1 \u_gather.g_lane[0].u_lane.pixel_window[0][0][4][0]$_DFF_PP0_  (.Q(pixel),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(\u_gather.g_segment[0].g_slot[0].g_row[0].word[0] ));
endmodule
