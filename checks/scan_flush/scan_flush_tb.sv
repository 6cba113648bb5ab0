// ============================================================================
// scan_flush_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int  CHAINS  = 8;
    localparam int  PATTERN = 64;
    localparam int  PASSES  = 3;
    localparam real PERIOD  = 50.0;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic              clk          = 1'b0;
    logic              head_clk     = 1'b0;
    logic              reg_clk      = 1'b0;
    logic              test_mode    = 1'b1;
    logic              scan_en      = 1'b1;
    logic [CHAINS-1:0] scan_in      = '0;
    wire  [CHAINS-1:0] scan_out;

    wire               raster_ready;
    wire               reg_ack;
    wire  [31:0]       reg_rdata;
    wire               head_valid;
    wire  [7:0]        head_data;
    wire               head_last;

    nde_top dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .head_clk     (head_clk),
        .head_rst_n   (1'b1),
        .reg_clk      (reg_clk),
        .reg_rst_n    (1'b1),
        .raster_valid (1'b0),
        .raster_data  (64'd0),
        .raster_ready (raster_ready),
        .enc_tick     (1'b0),
        .reg_req      (1'b0),
        .reg_wr       (1'b0),
        .reg_addr     (12'd0),
        .reg_wdata    (32'd0),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_last    (head_last),
        .head_ready   (1'b0),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // A walking one at a position of its own in each chain, then 0011
    // repeated. The one fixes the exact length and tells the chains apart.
    function automatic logic pattern_bit(int chain, int index);
        if (index < 16)
            return index == chain + 1;
        return index[1];
    endfunction

    // ------------------------------------------------------------------------
    // Chain lengths from the trace
    // ------------------------------------------------------------------------

    int length   [CHAINS];
    int inverted [CHAINS];
    int errors   [CHAINS];
    int chains;
    int longest;

    initial begin
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
            $fatal(1, "SCAN FLUSH FAIL: expected +chains=%0d from the trace", CHAINS);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
                $fatal(1, "SCAN FLUSH FAIL: no traced length for chain %0d", chain);
            errors[chain] = 0;
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Rising edges of clk, head_clk and reg_clk in each pass, after the
    // start of the cycle. The clocks rise together in the first pass and
    // 5 ns apart, in either order, in the others, so that a chain that runs
    // from one clock into another without a lockup loses a bit.
    localparam real RISE [PASSES][3] = '{'{10.0, 10.0, 10.0},
                                         '{10.0, 15.0, 20.0},
                                         '{20.0, 15.0, 10.0}};
    localparam real FALL = 35.0;

    task automatic shift_cycle(int pass);
        fork
            #(RISE[pass][0]) clk      = 1'b1;
            #(RISE[pass][1]) head_clk = 1'b1;
            #(RISE[pass][2]) reg_clk  = 1'b1;
            #(FALL);
        join
        {clk, head_clk, reg_clk} = '0;
        #(PERIOD - FALL);
    endtask

    // Each cycle starts with every clock low. Before the rising edges of
    // cycle n, scan_out holds the bit that entered at cycle n - length.
    initial begin
        int offset;
        int wrong;
        logic expected;

        #1;
        for (int pass = 0; pass < PASSES; pass++) begin
            for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    offset = cycle - length[chain];
                    if (offset >= 0 && offset < PATTERN) begin
                        expected = pattern_bit(chain, offset) ^ inverted[chain][0];
                        if (scan_out[chain] !== expected) begin
                            if (errors[chain] < 3)
                                $display("pass %0d, chain %0d: bit %0d read %b at cycle %0d, expected %b",
                                         pass, chain, offset, scan_out[chain], cycle, expected);
                            errors[chain]++;
                        end
                    end
                    scan_in[chain] = cycle < PATTERN ? pattern_bit(chain, cycle) : 1'b0;
                end
                shift_cycle(pass);
            end
        end

        // Verdict
        wrong = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d  %5d flops  %0d of %0d bits wrong", chain, length[chain], errors[chain], PASSES * PATTERN);
            wrong += errors[chain];
        end
        if (wrong != 0) begin
            $error("SCAN FLUSH FAIL: %0d bits wrong", wrong);
            $finish;
        end
        $display("SCAN FLUSH PASS %0d chains, %0d passes of %0d shift cycles", CHAINS, PASSES, longest + PATTERN);
        $finish;
    end

endmodule
