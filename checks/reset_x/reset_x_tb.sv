// ============================================================================
// reset_x_tb.sv : control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 7.692;
    localparam real HEAD_PERIOD = 16.666;
    localparam real REG_PERIOD  = 50.0;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic        clk          = 1'b0;
    logic        head_clk     = 1'b0;
    logic        reg_clk      = 1'b0;
    logic        rst_n        = 1'bx;
    logic        head_rst_n   = 1'bx;
    logic        reg_rst_n    = 1'bx;

    logic        reg_req      = 1'b0;
    logic [11:0] reg_addr     = 12'd0;

    wire         raster_ready;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire         head_valid;
    wire  [7:0]  head_data;
    wire         head_last;
    wire  [7:0]  scan_out;

    always #(CORE_PERIOD / 2) clk      = ~clk;
    always #(HEAD_PERIOD / 2) head_clk = ~head_clk;
    always #(REG_PERIOD / 2)  reg_clk  = ~reg_clk;

    nde_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .head_clk     (head_clk),
        .head_rst_n   (head_rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .raster_valid (1'b0),
        .raster_data  (64'd0),
        .raster_ready (raster_ready),
        .enc_tick     (1'b0),
        .reg_req      (reg_req),
        .reg_wr       (1'b0),
        .reg_addr     (reg_addr),
        .reg_wdata    (32'd0),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_last    (head_last),
        .head_ready   (1'b1),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    // Each output is read at the falling edge of its own clock, once the
    // resets have first been asserted.
    bit armed;
    int unknown;
    int faults;
    int reads;

    task automatic report(string name, string value);
        if (unknown < 10)
            $display("%0.1f ns: %s is %s", $realtime, name, value);
        unknown++;
    endtask

    always @(negedge clk)
        if (armed && $isunknown(raster_ready))
            report("raster_ready", $sformatf("%b", raster_ready));

    always @(negedge head_clk)
        if (armed && $isunknown({head_valid, head_last}))
            report("head_valid, head_last", $sformatf("%b, %b", head_valid, head_last));

    always @(negedge reg_clk)
        if (armed) begin
            if ($isunknown(reg_ack))
                report("reg_ack", $sformatf("%b", reg_ack));
            else if (reg_ack && $isunknown(reg_rdata))
                report($sformatf("reg_rdata of 0x%03h", reg_addr), $sformatf("%h", reg_rdata));
        end

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    // ID, CTRL, STATUS, LEVELS, LINE_COUNT, ENC_PERIOD, LINE_TIME, FIFO_PEAK,
    // an unmapped address and two FLAGS positions
    logic [11:0] addresses [11] = '{12'h000, 12'h004, 12'h01C, 12'h018, 12'h020, 12'h02C,
                                   12'h030, 12'h038, 12'h100, 12'h800, 12'hFFC};

    // The acknowledge must follow within 1,200 register cycles, well past the
    // 512-cycle clear after a core reset. Once one has not, later reads are
    // left out, since the run has failed already.
    task automatic await_ack(logic level, logic [11:0] address);
        for (int cycle = 0; cycle < 1200; cycle++) begin
            if (reg_ack === level)
                return;
            @(posedge reg_clk);
        end
        $display("reg_ack did not become %b in 1,200 cycles, reading 0x%03h", level, address);
        faults++;
    endtask

    task automatic read_register(logic [11:0] address);
        if (faults != 0)
            return;
        reg_addr = address;
        reg_req  = 1'b1;
        await_ack(1'b1, address);
        @(posedge reg_clk);
        $display("%0.1f ns: read 0x%03h gives %h", $realtime, address, reg_rdata);
        reg_req = 1'b0;
        await_ack(1'b0, address);
        @(posedge reg_clk);
        reads++;
    endtask

    task automatic read_all;
        foreach (addresses[index])
            read_register(addresses[index]);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #200us;
        $error("RESET X FAIL: the run did not end in 200 us");
        $finish;
    end

    task automatic pulse(ref logic reset, input int cycles);
        reset = 1'b0;
        repeat (cycles) @(posedge reg_clk);
        #3 reset = 1'b1;
    endtask

    initial begin
        unknown = 0;
        faults  = 0;
        reads   = 0;

        // Every register and memory starts unknown, with the resets unknown
        // for the first cycles.
        repeat (4) @(posedge reg_clk);
        if (!$isunknown({raster_ready, reg_ack, head_valid})) begin
            $display("the outputs were known before any reset, so the start was not unknown");
            faults++;
        end

        // All three resets, released in turn
        #7;
        rst_n      = 1'b0;
        head_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        @(negedge reg_clk);
        armed = 1;
        repeat (3) @(posedge reg_clk);
        #3  reg_rst_n  = 1'b1;
        #41 rst_n      = 1'b1;
        #29 head_rst_n = 1'b1;

        // The first read is pending during the error-row clear
        read_all();

        // Each reset alone, with a read after it
        pulse(rst_n, 2);
        read_register(12'h01C);
        pulse(head_rst_n, 2);
        read_register(12'h038);
        pulse(reg_rst_n, 2);
        read_register(12'h000);
        repeat (20) @(posedge reg_clk);

        // Verdict
        if (unknown != 0 || faults != 0)
            $error("RESET X FAIL: %0d unknown readings, %0d other faults", unknown, faults);
        else
            $display("RESET X PASS %0d reads, no unknown output in %0d register cycles",
                     reads, $rtoi($realtime / REG_PERIOD));
        $finish;
    end

endmodule
