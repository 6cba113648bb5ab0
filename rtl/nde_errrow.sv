// ============================================================================
// nde_errrow.sv : error-row memory, clear and flag access
// ============================================================================

module nde_errrow (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         lane_read,
    input  logic [8:0]   lane_read_addr,
    output logic [63:0]  lane_read_data,
    input  logic         lane_write,
    input  logic [8:0]   lane_write_addr,
    input  logic [63:0]  lane_write_data,

    input  logic         flag_req,
    input  logic         flag_wr,
    input  logic [8:0]   flag_pos,
    input  logic [3:0]   flag_wdata,
    output logic         flag_ack,
    output logic [3:0]   flag_rdata,
    output logic         flag_timeout,
    input  logic         flag_grant,
    output logic         flag_busy,
    output logic         flag_wait,
    output logic         flag_queued,
    output logic         flag_update,
    output logic [8:0]   flag_update_pos,
    output logic [3:0]   flag_update_data,

    output logic         row_clearing
);

    localparam int unsigned FLAG_WAIT = 2434;

    // ========================================================================
    // Clear after reset
    // ========================================================================

    logic [8:0] clear_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_clearing <= 1'b1;
            clear_addr   <= '0;
        end else if (row_clearing) begin
            clear_addr <= clear_addr + 9'd1;
            if (clear_addr == 9'd511) begin
                row_clearing <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Flag access
    // ========================================================================

    // Read, capture and write in three cycles, then the acknowledge. The
    // acknowledge cycle takes no new request, since flag_req is still high.
    typedef enum logic [4:0] {
        FLAG_IDLE    = 5'b00001,
        FLAG_READ    = 5'b00010,
        FLAG_CAPTURE = 5'b00100,
        FLAG_WRITE   = 5'b01000,
        FLAG_ACK     = 5'b10000
    } flag_state_t;

    flag_state_t flag_state;
    logic [11:0] wait_count;
    logic        flag_write_q;
    logic [8:0]  flag_pos_q;
    logic [3:0]  flag_wdata_q;
    logic        flag_start;
    logic        flag_expire;

    assign flag_start  = (flag_state == FLAG_IDLE) && flag_req && !row_clearing && flag_grant;
    assign flag_expire = (flag_state == FLAG_IDLE) && flag_req && !row_clearing && !flag_grant
                      && (wait_count == 12'(FLAG_WAIT - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_state   <= FLAG_IDLE;
            wait_count   <= '0;
            flag_write_q <= 1'b0;
            flag_pos_q   <= '0;
            flag_wdata_q <= '0;
        end else begin
            case (flag_state)
                FLAG_IDLE: begin
                    if (flag_start) begin
                        flag_state   <= FLAG_READ;
                        flag_write_q <= flag_wr;
                        flag_pos_q   <= flag_pos;
                        flag_wdata_q <= flag_wdata;
                    end else if (flag_expire) begin
                        flag_state <= FLAG_ACK;
                    end
                    if (flag_req && !row_clearing && !flag_start) begin
                        wait_count <= wait_count + 12'd1;
                    end else begin
                        wait_count <= '0;
                    end
                end
                FLAG_READ: begin
                    flag_state <= FLAG_CAPTURE;
                end
                FLAG_CAPTURE: begin
                    flag_state <= FLAG_WRITE;
                end
                FLAG_WRITE: begin
                    flag_state <= FLAG_ACK;
                end
                default: begin
                    flag_state <= FLAG_IDLE;
                    wait_count <= '0;
                end
            endcase
        end
    end

    // The write cycle does not hold a line start, because the lanes' first
    // read comes a cycle after it.
    assign flag_busy = (flag_state == FLAG_READ) || (flag_state == FLAG_CAPTURE);
    assign flag_ack  = (flag_state == FLAG_ACK);

    // A request not yet started holds off a line start, so that an access
    // pending at the end of a line is served first. The acknowledge cycle
    // does not, which keeps the line start within three cycles of a request.
    assign flag_wait = (flag_state == FLAG_IDLE) && flag_req;

    // Pending, and neither starting nor timing out in this cycle
    assign flag_queued = flag_wait && !flag_start && !flag_expire;

    // ========================================================================
    // Memory port
    // ========================================================================

    logic        memory_read;
    logic [8:0]  memory_read_addr;
    logic [63:0] memory_read_data;
    logic        memory_write;
    logic [8:0]  memory_write_addr;
    logic [63:0] memory_write_data;
    logic [63:0] flag_word;
    logic        flag_reading;
    logic        flag_writing;

    assign flag_reading = (flag_state == FLAG_READ);
    assign flag_writing = (flag_state == FLAG_WRITE) && flag_write_q;

    // new flags over the word as read
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            flag_word[16*s +: 16] = {flag_wdata_q[s], lane_read_data[16*s +: 15]};
        end
    end

    assign flag_update      = flag_writing;
    assign flag_update_pos  = flag_pos_q;
    assign flag_update_data = flag_wdata_q;

    assign memory_read      = lane_read || flag_reading;
    assign memory_read_addr = flag_reading ? flag_pos_q : lane_read_addr;

    // write owner: clear, flag access, lanes
    always_comb begin
        if (row_clearing) begin
            memory_write      = 1'b1;
            memory_write_addr = clear_addr;
            memory_write_data = '0;
        end else if (flag_writing) begin
            memory_write      = 1'b1;
            memory_write_addr = flag_pos_q;
            memory_write_data = flag_word;
        end else begin
            memory_write      = lane_write;
            memory_write_addr = lane_write_addr;
            memory_write_data = lane_write_data;
        end
    end

    nde_err_mem u_mem (
        .clk     (clk),
        .rd_en   (memory_read),
        .rd_addr (memory_read_addr),
        .rd_data (memory_read_data),
        .wr_en   (memory_write),
        .wr_addr (memory_write_addr),
        .wr_data (memory_write_data)
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    logic read_sent;
    logic read_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sent <= 1'b0;
        end else begin
            read_sent <= memory_read;
        end
    end

    nde_clkgate u_read_gate (
        .clk     (clk),
        .en      (read_sent),
        .test_en (scan_en),
        .gclk    (read_clock)
    );

    always_ff @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            lane_read_data <= '0;
        end else begin
            lane_read_data <= memory_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge data
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_rdata   <= '0;
            flag_timeout <= 1'b0;
        end else begin
            flag_timeout <= flag_expire;
            if (flag_expire) begin
                flag_rdata <= '0;
            end else if (flag_state == FLAG_WRITE) begin
                for (int s = 0; s < 4; s++) begin
                    flag_rdata[s] <= !flag_write_q && lane_read_data[16*s+15];
                end
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    a_no_meeting : assert property (@(posedge clk) disable iff (!rst_n)
        (memory_read && memory_write) |-> (memory_read_addr != memory_write_addr));

    a_one_owner : assert property (@(posedge clk) disable iff (!rst_n)
        (lane_read || lane_write) |-> (!row_clearing && !flag_busy && flag_state != FLAG_WRITE));

endmodule
