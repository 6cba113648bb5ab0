// ===========================================================================
// nde_tb.sv : self-checking testbench of the nozzle data engine
// ===========================================================================

`timescale 1ns/1ps

module nde_tb;
  import nde_bench_pkg::*;

  logic        clk          = 0;
  logic        head_clk     = 0;
  logic        reg_clk      = 0;
  logic        rst_n        = 0;
  logic        head_rst_n   = 0;
  logic        reg_rst_n    = 0;

  logic        raster_valid = 0;
  logic [63:0] raster_data  = 0;
  wire         raster_ready;
  logic        enc_tick     = 0;

  logic        reg_req      = 0;
  logic        reg_wr       = 0;
  logic [11:0] reg_addr     = 0;
  logic [31:0] reg_wdata    = 0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire         head_valid;
  wire  [7:0]  head_data;
  wire         head_last;
  logic        head_ready   = 0;

  logic        test_mode    = 0;
  logic        scan_en      = 0;
  logic [7:0]  scan_in      = 0;
  wire  [7:0]  scan_out;

  nde_bench    bench;

  nde_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_clk     (head_clk),
    .head_rst_n   (head_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .raster_valid (raster_valid),
    .raster_data  (raster_data),
    .raster_ready (raster_ready),
    .enc_tick     (enc_tick),
    .reg_req      (reg_req),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_last    (head_last),
    .head_ready   (head_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The clocks toggle with constant delays, one branch for each period that
  // the runs use. head_clk stops low while the bench clears head_clock_on. A delay read from a variable would make the simulator
  // evaluate the whole design in its active region and run about three
  // times slower.
  initial begin
    bench = new();
    bench.read_args();
    fork
      case (int'(bench.clk_ns * 1000.0))
        7692:    forever #3.846  clk = ~clk;
        8695:    forever #4.3475 clk = ~clk;
        10000:   forever #5.0    clk = ~clk;
        12500:   forever #6.25   clk = ~clk;
        20000:   forever #10.0   clk = ~clk;
        default: bench.fail($sformatf("no clock for a period of %.3f ns", bench.clk_ns));
      endcase
      begin
        #6.1;
        case (int'(bench.head_ns * 1000.0))
          16666:   forever #8.333 head_clk = ~head_clk & bench.head_clock_on;
          2500:    forever #1.25  head_clk = ~head_clk & bench.head_clock_on;
          4000:    forever #2.0   head_clk = ~head_clk & bench.head_clock_on;
          8000:    forever #4.0   head_clk = ~head_clk & bench.head_clock_on;
          default: bench.fail($sformatf("no clock for a period of %.3f ns", bench.head_ns));
        endcase
      end
      begin
        #30.5;
        forever #25.0 reg_clk = ~reg_clk;
      end
    join_none
    bench.main();
  end

  // Outputs are read on rising edges, before the design updates them, and
  // inputs change on falling edges
  always @(posedge clk)
    bench.sample_core(rst_n, enc_tick, raster_valid, raster_ready);

  always @(posedge head_clk)
    bench.sample_head(rst_n, head_rst_n, head_valid, head_data, head_last, head_ready);

  always @(posedge reg_clk)
    bench.monitor_reg(rst_n, reg_rst_n, reg_req, reg_wr, reg_ack, reg_rdata);

  // The head port changes only on head_clk edges, except where head_rst_n
  // clears it.
  realtime head_edge_time = 0.0;

  always @(posedge head_clk)
    head_edge_time = $realtime;

  always @(head_valid or head_data or head_last)
    if (head_rst_n === 1'b1 && $realtime > head_edge_time + 0.05)
      bench.fail($sformatf("head port changed %.3f ns after a head_clk edge",
                           $realtime - head_edge_time));

  always @(negedge clk) begin
    bench.drive_core();
    rst_n        = bench.out_rst_n;
    enc_tick     = bench.out_tick;
    raster_valid = bench.out_valid;
    raster_data  = bench.out_data;
  end

  // A head reset glitch of 5 ns across one rising edge of head_clk
  always @(negedge head_clk) begin
    bench.drive_head();
    head_rst_n = bench.out_head_rst_n;
    head_ready = bench.out_head_ready;
    if (bench.head_glitch) begin
      bench.head_glitch = 0;
      #(bench.head_ns / 2.0 - 4.0);
      head_rst_n = 0;
      #5.0;
      head_rst_n = bench.out_head_rst_n;
    end
  end

  always @(negedge reg_clk) begin
    reg_rst_n = bench.out_reg_rst_n;
    reg_req   = bench.out_req;
    reg_wr    = bench.out_wr;
    reg_addr  = bench.out_addr;
    reg_wdata = bench.out_wdata;
  end

  // watchdog
  initial begin
    #(5_000_000.0);
    bench.fail("watchdog: the run did not finish");
    bench.finish_bench();
  end

endmodule
