// ============================================================================
// nde_regs.sv : register port, handshake crossing and register file
// ============================================================================

module nde_regs #(
    parameter int LANES = 4
) (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_wr,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        clearing,
    input  logic        flush_wait,
    input  logic        head_reset_seen,

    output logic        start,
    output logic [15:0] print_len,
    output logic [15:0] line_pitch,
    output logic [1:0]  ctrl_next,
    output logic [15:0] delays_next,
    output logic [31:0] levels_next,
    output logic        line_time_clear,

    input  logic        busy,
    input  logic        line_active,
    input  logic        draining,
    input  logic [15:0] enc_period,
    input  logic [15:0] line_count,
    input  logic [15:0] drop_count,
    input  logic [15:0] late_count,
    input  logic [15:0] line_time,
    input  logic [15:0] latency,
    input  logic        strobe_waited,
    input  logic        strobe_dropped,
    input  logic        late_line,
    input  logic [8:0]  fifo_level,
    input  logic [15:0] fifo_depth,

    output logic        flag_req,
    output logic        flag_wr,
    output logic [8:0]  flag_pos,
    output logic [3:0]  flag_wdata,
    input  logic        flag_ack,
    input  logic [3:0]  flag_rdata,
    input  logic        flag_timeout,
    input  logic        flag_queued
);

    localparam logic [31:0] ID_VALUE = {16'h4E44, 8'h04, 8'(LANES)};

    // Word addresses (byte address bits 11 to 2)
    localparam logic [9:0] ADDR_ID         = 10'h000;
    localparam logic [9:0] ADDR_CTRL       = 10'h001;
    localparam logic [9:0] ADDR_CMD        = 10'h002;
    localparam logic [9:0] ADDR_PRINT_LEN  = 10'h003;
    localparam logic [9:0] ADDR_LINE_PITCH = 10'h004;
    localparam logic [9:0] ADDR_DELAYS     = 10'h005;
    localparam logic [9:0] ADDR_LEVELS     = 10'h006;
    localparam logic [9:0] ADDR_STATUS     = 10'h007;
    localparam logic [9:0] ADDR_LINE_COUNT = 10'h008;
    localparam logic [9:0] ADDR_DROP_COUNT = 10'h009;
    localparam logic [9:0] ADDR_LATE_COUNT = 10'h00A;
    localparam logic [9:0] ADDR_ENC_PERIOD = 10'h00B;
    localparam logic [9:0] ADDR_LINE_TIME  = 10'h00C;
    localparam logic [9:0] ADDR_LATENCY    = 10'h00D;
    localparam logic [9:0] ADDR_FIFO_PEAK  = 10'h00E;
    localparam logic [9:0] ADDR_FIFO_DEPTH = 10'h00F;

    logic        ack;
    logic [31:0] rdata_held;

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    logic        port_open;
    logic        request;
    logic        ack_seen;
    logic        capture;
    logic        hold_wr;
    logic [9:0]  hold_addr;
    logic [31:0] hold_wdata;

    nde_sync2 u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    // A new access starts only once the acknowledge of the last one has
    // returned low, which also covers an access that a register-side reset
    // cut short. Nothing is captured in reset, so that the held values stay
    // put while the core side may still read them.
    assign capture = port_open && reg_req && !request && !reg_ack && !ack_seen;

    always_ff @(posedge reg_clk or negedge reg_rst_n)
        if (!reg_rst_n)
            port_open <= 1'b0;
        else
            port_open <= 1'b1;

    always_ff @(posedge reg_clk or negedge reg_rst_n)
        if (!reg_rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else if (reg_ack) begin
            if (!reg_req) begin
                reg_ack <= 1'b0;
                reg_rdata <= 32'd0;
            end
        end else if (request) begin
            if (ack_seen) begin
                request <= 1'b0;
                reg_ack <= 1'b1;
                reg_rdata <= rdata_held;
            end
        end else if (capture) begin
            request <= 1'b1;
        end

    // Held for the core side and never reset
    always_ff @(posedge reg_clk)
        if (capture) begin
            hold_wr <= reg_wr;
            hold_addr <= reg_addr[11:2];
            hold_wdata <= reg_wdata;
        end

    // ------------------------------------------------------------------------
    // Core side handshake
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        ACCESS,
        FLAG,
        DONE
    } access_state_t;

    access_state_t state;
    logic          request_seen;
    logic          dropped;
    logic          access_wr;
    logic [9:0]    access_addr;
    logic [31:0]   access_wdata;
    logic [31:0]   read_value;

    nde_sync2 u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            access_wr <= 1'b0;
            access_addr <= 10'd0;
            access_wdata <= 32'd0;
        end else if (state == IDLE && request_seen && !clearing) begin
            access_wr <= hold_wr;
            access_addr <= hold_addr;
            access_wdata <= hold_wdata;
        end

    // An access whose request falls before it ends was cut short by a
    // register-side reset. It is completed, but not acknowledged. A flag
    // access that the error row has not started is withdrawn instead, in a
    // cycle in which it cannot start, so that the next access does not wait
    // for its time-out.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= IDLE;
            ack <= 1'b0;
            flag_req <= 1'b0;
            dropped <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_seen && !clearing)
                        state <= ACCESS;
                end
                ACCESS: begin
                    if (access_addr[9]) begin
                        flag_req <= 1'b1;
                        dropped <= !request_seen;
                        state <= FLAG;
                    end else if (request_seen) begin
                        ack <= 1'b1;
                        state <= DONE;
                    end else begin
                        state <= IDLE;
                    end
                end
                FLAG: begin
                    if (flag_ack) begin
                        flag_req <= 1'b0;
                        if (dropped || !request_seen) begin
                            state <= IDLE;
                        end else begin
                            ack <= 1'b1;
                            state <= DONE;
                        end
                    end else if ((dropped || !request_seen) && flag_queued) begin
                        flag_req <= 1'b0;
                        state <= IDLE;
                    end else if (!request_seen) begin
                        dropped <= 1'b1;
                    end
                end
                DONE: begin
                    if (!request_seen) begin
                        ack <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end

    // Read data for the register side. It is off the core reset, because an
    // acknowledge already in the register side's synchronizer when rst_n
    // falls still completes there and loads reg_rdata from it. Nothing loads
    // it again before the error-row clear has ended.
    always_ff @(posedge clk)
        if (state == ACCESS && !access_addr[9] && request_seen)
            rdata_held <= read_value;
        else if (state == FLAG && flag_ack)
            rdata_held <= (access_wr || flag_timeout) ? 32'd0 : {28'd0, flag_rdata};

    assign flag_wr = access_wr;
    assign flag_pos = access_addr[8:0];
    assign flag_wdata = access_wdata[3:0];

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic        write;
    logic [1:0]  ctrl;
    logic [15:0] delays;
    logic [31:0] levels;
    logic [15:0] delays_written;
    logic [3:0]  sticky;
    logic [3:0]  sticky_set;
    logic [8:0]  fifo_peak;
    logic        start_asked;
    logic        start_held;

    assign write = state == ACCESS && access_wr && !access_addr[9];
    assign start_asked = (write && access_addr == ADDR_CMD && access_wdata[0] && !busy) || start_held;

    // A register write in the cycle in which a held START would act holds it
    // one cycle more, so that START acts with the written values and a
    // PRINT_LEN of 0 cancels it.
    logic release_write;

    assign release_write = start_held && write;

    // A START waits for the flush after a core reset, and once held it also
    // waits out a head reset, whose discard would take the first line. A
    // START written while the head side is in reset runs at once.
    logic flush_hold;

    assign flush_hold = flush_wait && (start_held || !head_reset_seen);

    // A delay of 15 is stored as 14
    for (genvar r = 0; r < 4; r++) begin : g_delay
        assign delays_written[4*r +: 4] = (access_wdata[4*r +: 4] == 4'hF) ? 4'hE : access_wdata[4*r +: 4];
    end

    // Values as they stand after this cycle, for the snapshot at a line start
    assign ctrl_next = (write && access_addr == ADDR_CTRL) ? access_wdata[1:0] : ctrl;
    assign delays_next = (write && access_addr == ADDR_DELAYS) ? delays_written : delays;
    assign levels_next = (write && access_addr == ADDR_LEVELS) ? access_wdata : levels;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ctrl <= 2'b11;
            delays <= 16'd0;
            levels <= 32'hFFAA5500;
        end else begin
            ctrl <= ctrl_next;
            delays <= delays_next;
            levels <= levels_next;
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            print_len <= 16'd0;
            line_pitch <= 16'h0100;
        end else if (write) begin
            if (access_addr == ADDR_PRINT_LEN)
                print_len <= access_wdata[15:0];
            if (access_addr == ADDR_LINE_PITCH)
                line_pitch <= access_wdata[15:0];
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            start <= 1'b0;
            line_time_clear <= 1'b0;
        end else begin
            start <= start_asked && !draining && !flush_hold && !release_write && print_len != 16'd0;
            line_time_clear <= write && access_addr == ADDR_LINE_TIME;
        end

    // START during a drain or the flush is held until it ends, and a
    // PRINT_LEN of 0 written meanwhile cancels it
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            start_held <= 1'b0;
        else
            start_held <= start_asked && (draining || flush_hold || release_write) && print_len != 16'd0;

    // Sticky status bits 8 to 11. An event in the cycle of a write of 1 wins.
    assign sticky_set = {flag_ack && flag_timeout, late_line, strobe_dropped, strobe_waited};

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            sticky <= 4'd0;
        else if (write && access_addr == ADDR_STATUS)
            sticky <= (sticky & ~access_wdata[11:8]) | sticky_set;
        else
            sticky <= sticky | sticky_set;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            fifo_peak <= 9'd0;
        else if (write && access_addr == ADDR_FIFO_PEAK)
            fifo_peak <= fifo_level;
        else if (fifo_level > fifo_peak)
            fifo_peak <= fifo_level;

    // BUSY also covers a held START and its start pulse, so that a STATUS
    // read never shows an accepted START as idle.
    logic status_busy;

    assign status_busy = busy || start || start_held;

    // Read multiplexer
    always_comb begin
        read_value = 32'd0;
        if (!access_wr) begin
            case (access_addr)
                ADDR_ID:         read_value = ID_VALUE;
                ADDR_CTRL:       read_value = {30'd0, ctrl};
                ADDR_PRINT_LEN:  read_value = {16'd0, print_len};
                ADDR_LINE_PITCH: read_value = {16'd0, line_pitch};
                ADDR_DELAYS:     read_value = {16'd0, delays};
                ADDR_LEVELS:     read_value = levels;
                ADDR_STATUS:     read_value = {20'd0, sticky, 4'd0, flush_wait, draining, line_active, status_busy};
                ADDR_LINE_COUNT: read_value = {16'd0, line_count};
                ADDR_DROP_COUNT: read_value = {16'd0, drop_count};
                ADDR_LATE_COUNT: read_value = {16'd0, late_count};
                ADDR_ENC_PERIOD: read_value = {16'd0, enc_period};
                ADDR_LINE_TIME:  read_value = {16'd0, line_time};
                ADDR_LATENCY:    read_value = {16'd0, latency};
                ADDR_FIFO_PEAK:  read_value = {23'd0, fifo_peak};
                ADDR_FIFO_DEPTH: read_value = {16'd0, fifo_depth};
                default:         read_value = 32'd0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    a_start_after_flush : assert property (@(posedge clk) disable iff (!rst_n)
        start |-> $past(!flush_wait || head_reset_seen));

endmodule
