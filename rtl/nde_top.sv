// ============================================================================
// nde_top.sv : nozzle data engine top level
// ============================================================================

module nde_top #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        head_clk,
    input  logic        head_rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,

    input  logic        raster_valid,
    input  logic [63:0] raster_data,
    output logic        raster_ready,

    input  logic        enc_tick,

    input  logic        reg_req,
    input  logic        reg_wr,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        head_valid,
    output logic [7:0]  head_data,
    output logic        head_last,
    input  logic        head_ready,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic reg_side_rst_n;
    logic fifo_core_rst_n;
    logic fifo_head_rst_n;
    logic head_side_rst_n;

    nde_rst_sync u_core_reset (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    nde_rst_sync u_reg_reset (
        .clk       (reg_clk),
        .arst_n    (reg_rst_n),
        .test_mode (test_mode),
        .rst_n     (reg_side_rst_n)
    );

    nde_rst_sync u_head_reset (
        .clk       (head_clk),
        .arst_n    (head_rst_n),
        .test_mode (test_mode),
        .rst_n     (head_side_rst_n)
    );

    // The head FIFO's pointers are cleared only while both resets are
    // asserted, as at power-up. A reset of one side alone flushes the FIFO
    // through a handshake instead.
    nde_rst_sync u_fifo_reset (
        .clk       (clk),
        .arst_n    (rst_n || head_rst_n),
        .test_mode (test_mode),
        .rst_n     (fifo_core_rst_n)
    );

    nde_rst_sync u_head_fifo_reset (
        .clk       (head_clk),
        .arst_n    (rst_n || head_rst_n),
        .test_mode (test_mode),
        .rst_n     (fifo_head_rst_n)
    );

    // ------------------------------------------------------------------------
    // Internal signals
    // ------------------------------------------------------------------------

    logic            start;
    logic [15:0]     print_len;
    logic [15:0]     line_pitch;
    logic [1:0]      ctrl_next;
    logic [15:0]     delays_next;
    logic [31:0]     levels_next;
    logic            line_time_clear;

    logic            busy;
    logic            line_active;
    logic            draining;
    logic [15:0]     print_lines;
    logic [16:0]     line_next;
    logic [15:0]     slot_handover;
    logic [15:0]     enc_period;
    logic [15:0]     line_count;
    logic [15:0]     drop_count;
    logic [15:0]     late_count;
    logic [15:0]     line_time;
    logic [15:0]     latency;
    logic            strobe_waited;
    logic            strobe_dropped;
    logic            late_line;

    logic            line_start;
    logic [3:0][3:0] row_slot;
    logic [3:0]      row_blank;
    logic [31:0]     snap_levels;
    logic            snap_comp_en;
    logic            snap_diff_en;
    logic [15:0]     slot_complete;

    logic            rast_valid;
    logic [2:0]      rast_bank;
    logic [8:0]      rast_addr;
    logic [63:0]     rast_data;
    logic            rast_taken;
    logic [7:0]      bank_read;
    logic [71:0]     bank_read_addr;
    logic [511:0]    bank_read_data;

    logic            error_read;
    logic [8:0]      error_read_addr;
    logic [63:0]     error_read_data;
    logic            error_write;
    logic [8:0]      error_write_addr;
    logic [63:0]     error_write_data;

    logic            word_valid;
    logic [7:0]      word_data;
    logic            word_last;
    logic            fifo_hold;
    logic            first_written;
    logic            last_written;
    logic [8:0]      fifo_level;
    logic [15:0]     fifo_depth;
    logic            lanes_idle;

    logic            flag_req;
    logic            flag_wr;
    logic [8:0]      flag_pos;
    logic [3:0]      flag_wdata;
    logic            flag_ack;
    logic [3:0]      flag_rdata;
    logic            flag_timeout;
    logic            flag_grant;
    logic            flag_busy;
    logic            flag_wait;
    logic            flag_queued;
    logic            flag_update;
    logic [8:0]      flag_update_pos;
    logic [3:0]      flag_update_data;
    logic            row_clearing;
    logic            flush_wait;
    logic            head_reset_seen;
    logic            clearing;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    // Ports closed after a core reset
    assign clearing = row_clearing;

    nde_regs #(
        .LANES (LANES)
    ) u_regs (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_side_rst_n),
        .reg_req         (reg_req),
        .reg_wr          (reg_wr),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .clearing        (clearing),
        .flush_wait      (flush_wait),
        .head_reset_seen (head_reset_seen),
        .start           (start),
        .print_len       (print_len),
        .line_pitch      (line_pitch),
        .ctrl_next       (ctrl_next),
        .delays_next     (delays_next),
        .levels_next     (levels_next),
        .line_time_clear (line_time_clear),
        .busy            (busy),
        .line_active     (line_active),
        .draining        (draining),
        .enc_period      (enc_period),
        .line_count      (line_count),
        .drop_count      (drop_count),
        .late_count      (late_count),
        .line_time       (line_time),
        .latency         (latency),
        .strobe_waited   (strobe_waited),
        .strobe_dropped  (strobe_dropped),
        .late_line       (late_line),
        .fifo_level      (fifo_level),
        .fifo_depth      (fifo_depth),
        .flag_req        (flag_req),
        .flag_wr         (flag_wr),
        .flag_pos        (flag_pos),
        .flag_wdata      (flag_wdata),
        .flag_ack        (flag_ack),
        .flag_rdata      (flag_rdata),
        .flag_timeout    (flag_timeout),
        .flag_queued     (flag_queued)
    );

    nde_interp u_interp (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .enc_tick        (enc_tick),
        .start           (start),
        .print_len       (print_len),
        .line_pitch      (line_pitch),
        .ctrl_next       (ctrl_next),
        .delays_next     (delays_next),
        .levels_next     (levels_next),
        .line_time_clear (line_time_clear),
        .slot_complete   (slot_complete),
        .first_written   (first_written),
        .last_written    (last_written),
        .lanes_idle      (lanes_idle),
        .flag_wait       (flag_wait),
        .flag_busy       (flag_busy),
        .flag_grant      (flag_grant),
        .line_start      (line_start),
        .row_slot        (row_slot),
        .row_blank       (row_blank),
        .snap_levels     (snap_levels),
        .snap_comp_en    (snap_comp_en),
        .snap_diff_en    (snap_diff_en),
        .busy            (busy),
        .line_active     (line_active),
        .print_lines     (print_lines),
        .line_next       (line_next),
        .slot_handover   (slot_handover),
        .enc_period      (enc_period),
        .line_count      (line_count),
        .drop_count      (drop_count),
        .late_count      (late_count),
        .line_time       (line_time),
        .latency         (latency),
        .strobe_waited   (strobe_waited),
        .strobe_dropped  (strobe_dropped),
        .late_line       (late_line)
    );

    // ------------------------------------------------------------------------
    // Raster and line buffer
    // ------------------------------------------------------------------------

    nde_raster u_raster (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .raster_valid  (raster_valid),
        .raster_data   (raster_data),
        .raster_ready  (raster_ready),
        .start         (start),
        .busy          (busy),
        .clearing      (clearing),
        .print_lines   (print_lines),
        .line_start    (line_start),
        .line_next     (line_next),
        .slot_handover (slot_handover),
        .rast_valid    (rast_valid),
        .rast_bank     (rast_bank),
        .rast_addr     (rast_addr),
        .rast_data     (rast_data),
        .rast_taken    (rast_taken),
        .slot_complete (slot_complete),
        .draining      (draining)
    );

    nde_linebuf u_linebuf (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .bank_read      (bank_read),
        .bank_read_addr (bank_read_addr),
        .bank_read_data (bank_read_data),
        .rast_valid     (rast_valid),
        .rast_bank      (rast_bank),
        .rast_addr      (rast_addr),
        .rast_data      (rast_data),
        .rast_taken     (rast_taken)
    );

    // ------------------------------------------------------------------------
    // Gather, lanes and error row
    // ------------------------------------------------------------------------

    nde_gather #(
        .LANES (LANES)
    ) u_gather (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .word_rst_n       (fifo_core_rst_n),
        .scan_en          (scan_en),
        .line_start       (line_start),
        .row_slot         (row_slot),
        .row_blank        (row_blank),
        .snap_levels      (snap_levels),
        .snap_comp_en     (snap_comp_en),
        .snap_diff_en     (snap_diff_en),
        .bank_read        (bank_read),
        .bank_read_addr   (bank_read_addr),
        .bank_read_data   (bank_read_data),
        .error_read       (error_read),
        .error_read_addr  (error_read_addr),
        .error_read_data  (error_read_data),
        .error_write      (error_write),
        .error_write_addr (error_write_addr),
        .error_write_data (error_write_data),
        .flag_update      (flag_update),
        .flag_update_pos  (flag_update_pos),
        .flag_update_data (flag_update_data),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .word_last        (word_last),
        .fifo_hold        (fifo_hold),
        .lanes_idle       (lanes_idle)
    );

    nde_errrow u_errrow (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .lane_read       (error_read),
        .lane_read_addr  (error_read_addr),
        .lane_read_data  (error_read_data),
        .lane_write      (error_write),
        .lane_write_addr (error_write_addr),
        .lane_write_data (error_write_data),
        .flag_req        (flag_req),
        .flag_wr         (flag_wr),
        .flag_pos        (flag_pos),
        .flag_wdata      (flag_wdata),
        .flag_ack        (flag_ack),
        .flag_rdata      (flag_rdata),
        .flag_timeout    (flag_timeout),
        .flag_grant      (flag_grant),
        .flag_busy       (flag_busy),
        .flag_wait       (flag_wait),
        .flag_queued     (flag_queued),
        .flag_update     (flag_update),
        .flag_update_pos (flag_update_pos),
        .flag_update_data(flag_update_data),
        .row_clearing    (row_clearing)
    );

    // ------------------------------------------------------------------------
    // Head output
    // ------------------------------------------------------------------------

    nde_headout #(
        .LANES (LANES)
    ) u_headout (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .fifo_rst_n      (fifo_core_rst_n),
        .scan_en         (scan_en),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_last       (word_last),
        .line_start      (line_start),
        .fifo_hold       (fifo_hold),
        .first_written   (first_written),
        .last_written    (last_written),
        .fifo_level      (fifo_level),
        .fifo_depth      (fifo_depth),
        .flush_wait      (flush_wait),
        .head_reset_seen (head_reset_seen),
        .head_clk        (head_clk),
        .head_rst_n      (head_side_rst_n),
        .head_fifo_rst_n (fifo_head_rst_n),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .head_last       (head_last),
        .head_ready      (head_ready)
    );

endmodule
