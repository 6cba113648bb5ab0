// ============================================================================
// clock_gates_logic_clock.v : register clocked through an AND gate
// ============================================================================

module nde_top (clk, rst_n, enable, data, result);
 input clk;
 input rst_n;
 input enable;
 input data;
 output [1:0] result;

 wire gated_clock;
 wire logic_clock;

 sg13g2_lgcp_1 \u_gather.u_gate.u_icg  (.GCLK(gated_clock),
    .CLK(clk),
    .GATE(enable));
 sg13g2_and2_1 clock_and (.A(clk),
    .B(enable),
    .X(logic_clock));
 sg13g2_dfrbpq_1 \u_gather.staged[0]$_DFF_PP0_  (.Q(result[0]),
    .CLK(gated_clock),
    .RESET_B(rst_n),
    .D(data));
 sg13g2_dfrbpq_1 \u_gather.staged[1]$_DFF_PP0_  (.Q(result[1]),
    .CLK(logic_clock),
    .RESET_B(rst_n),
    .D(data));
endmodule
