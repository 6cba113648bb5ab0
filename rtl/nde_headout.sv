// ============================================================================
// nde_headout.sv : head FIFO into the head_clk domain
// ============================================================================

module nde_headout #(
    parameter int LANES = 4
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       fifo_rst_n,
    input  logic       scan_en,

    input  logic       word_valid,
    input  logic [7:0] word_data,
    input  logic       word_last,
    input  logic       line_start,
    output logic       fifo_hold,
    output logic       first_written,
    output logic       last_written,
    output logic [8:0] fifo_level,

    input  logic       head_clk,
    input  logic       head_rst_n,
    input  logic       head_fifo_rst_n,
    output logic       head_valid,
    output logic [7:0] head_data,
    output logic       head_last,
    input  logic       head_ready
);

    // Two lanes write slower than the head side drains, so 16 entries serve.
    localparam int DEPTH = (LANES > 2) ? 256 : 16;
    localparam int ABITS = $clog2(DEPTH);

    // The hold is set while 8 entries or fewer are free after this cycle's
    // write, because the lanes still write in the cycle in which they see it
    // and up to 7 words behind it.
    localparam logic [ABITS:0] HOLD_LEVEL = (ABITS + 1)'(DEPTH - 8);

    localparam logic [8:0] LAST_POSITION = 9'd511;

    function automatic logic [ABITS:0] to_gray(input logic [ABITS:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [ABITS:0] from_gray(input logic [ABITS:0] value);
        logic [ABITS:0] binary;
        binary[ABITS] = value[ABITS];
        for (int b = ABITS - 1; b >= 0; b--)
            binary[b] = binary[b + 1] ^ value[b];
        return binary;
    endfunction

    logic [7:0]     stored [DEPTH];
    logic [ABITS:0] read_gray;
    logic           flush_request;
    logic           flush_ack;
    logic           head_pending;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // The pointers and the flush handshake are cleared only when both resets
    // are asserted together. A reset of one side alone empties the FIFO by
    // the handshake, so no Gray pointer ever jumps while the other side reads
    // it.
    logic             core_running;
    logic             head_pending_seen;
    logic             flush_ack_seen;
    logic             flush_release;
    logic             reset_pending;
    logic             discard;

    nde_sync2 u_core_running (
        .clk   (clk),
        .rst_n (fifo_rst_n),
        .d     (rst_n),
        .q     (core_running)
    );

    nde_sync2 u_head_pending (
        .clk   (clk),
        .rst_n (fifo_rst_n),
        .d     (head_pending),
        .q     (head_pending_seen)
    );

    nde_sync2 u_ack_sync (
        .clk   (clk),
        .rst_n (fifo_rst_n),
        .d     (flush_ack),
        .q     (flush_ack_seen)
    );

    assign reset_pending = !core_running || head_pending_seen;

    // flush handshake, four phases
    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n) begin
            flush_request <= 1'b1;
            flush_release <= 1'b0;
        end else if (flush_request) begin
            if (flush_ack_seen && !reset_pending) begin
                flush_request <= 1'b0;
                flush_release <= 1'b1;
            end
        end else if (flush_release) begin
            if (!flush_ack_seen)
                flush_release <= 1'b0;
        end else if (reset_pending) begin
            flush_request <= 1'b1;
        end

    // Words are dropped from a reset until the first line start after the
    // flush, so the FIFO only ever holds whole lines.
    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n)
            discard <= 1'b1;
        else if (reset_pending || flush_request || flush_release)
            discard <= 1'b1;
        else if (line_start)
            discard <= 1'b0;

    logic           write;
    logic [ABITS:0] write_pointer;
    logic [ABITS:0] write_pointer_next;
    logic [ABITS:0] write_gray;
    logic [ABITS:0] read_gray_seen;
    logic [ABITS:0] read_pointer_seen;
    logic [ABITS:0] level_next;

    // word_valid comes from registers off the core reset (see the gather).
    assign write = word_valid && !discard;
    assign write_pointer_next = write_pointer + {{ABITS{1'b0}}, write};

    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= to_gray(write_pointer_next);
        end

    for (genvar b = 0; b <= ABITS; b++) begin : g_read_sync
        nde_sync2 u_sync (
            .clk   (clk),
            .rst_n (fifo_rst_n),
            .d     (read_gray[b]),
            .q     (read_gray_seen[b])
        );
    end

    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n)
            read_pointer_seen <= '0;
        else
            read_pointer_seen <= from_gray(read_gray_seen);

    // Words left from before a reset are not counted in the fill.
    assign level_next = write_pointer_next - read_pointer_seen;

    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n) begin
            fifo_level <= 9'd0;
            fifo_hold <= 1'b0;
        end else begin
            fifo_level <= discard ? 9'd0 : 9'(level_next);
            fifo_hold <= !discard && level_next >= HOLD_LEVEL;
        end

    // Line framing, discarded words included
    logic expect_first;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            expect_first <= 1'b1;
            first_written <= 1'b0;
            last_written <= 1'b0;
        end else begin
            if (word_valid)
                expect_first <= word_last;
            first_written <= word_valid && expect_first;
            last_written <= word_valid && word_last;
        end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Each entry takes the word through its own clock gate, so the entries
    // need no load multiplexers. The head side counts positions, so no last
    // flag is stored.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic       entry_clk;
        logic [7:0] entry_word;

        nde_clkgate u_gate (
            .clk     (clk),
            .en      (write && write_pointer[ABITS-1:0] == ABITS'(i)),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk)
            entry_word <= word_data;

        assign stored[i] = entry_word;
    end

    // ------------------------------------------------------------------------
    // Head side
    // ------------------------------------------------------------------------

    logic [ABITS:0] read_pointer;
    logic [ABITS:0] read_pointer_next;
    logic [ABITS:0] write_gray_seen;
    logic           request_seen;
    logic           request_settled;
    logic           flushing;
    logic           padding;
    logic           empty;
    logic           advance;
    logic           take;
    logic           pad;
    logic           drain;
    logic [8:0]     position;
    logic [8:0]     next_position;

    for (genvar b = 0; b <= ABITS; b++) begin : g_write_sync
        nde_sync2 u_sync (
            .clk   (head_clk),
            .rst_n (head_fifo_rst_n),
            .d     (write_gray[b]),
            .q     (write_gray_seen[b])
        );
    end

    nde_sync2 u_request_sync (
        .clk   (head_clk),
        .rst_n (head_fifo_rst_n),
        .d     (flush_request),
        .q     (request_seen)
    );

    // A write can reach this side one cycle after the request that follows
    // it, so the FIFO counts as drained only a cycle after the request.
    always_ff @(posedge head_clk or negedge head_fifo_rst_n)
        if (!head_fifo_rst_n)
            request_settled <= 1'b0;
        else
            request_settled <= request_seen;

    // This side's own reset, held until the core side has answered it with a
    // request. Until then the words left in the FIFO may belong to a line cut
    // by the reset, so none is taken.
    always_ff @(posedge head_clk or negedge head_rst_n)
        if (!head_rst_n)
            head_pending <= 1'b1;
        else if (request_seen)
            head_pending <= 1'b0;

    assign flushing = request_seen || request_settled || flush_ack || head_pending;
    assign empty = read_gray == write_gray_seen;

    // An offered word stays until it moves. A line that is open when a flush
    // starts is completed with zero words, so the head always receives 512
    // words a line. The completion runs on after the flush, and new words wait
    // behind it in the FIFO.
    always_ff @(posedge head_clk or negedge head_rst_n)
        if (!head_rst_n)
            padding <= 1'b0;
        else if (head_valid && head_ready && head_last)
            padding <= 1'b0;
        else if (flushing && (head_valid || position != 9'd0))
            padding <= 1'b1;

    assign advance = !head_valid || head_ready;
    assign next_position = (head_valid && head_last) ? 9'd0 : position + 9'(head_valid);
    assign take = !flushing && !padding && !empty && advance;
    assign pad = padding && advance && next_position != 9'd0;
    assign drain = flushing && !empty;
    assign read_pointer_next = read_pointer + {{ABITS{1'b0}}, take || drain};

    always_ff @(posedge head_clk or negedge head_fifo_rst_n)
        if (!head_fifo_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= to_gray(read_pointer_next);
        end

    always_ff @(posedge head_clk or negedge head_fifo_rst_n)
        if (!head_fifo_rst_n)
            flush_ack <= 1'b0;
        else
            flush_ack <= request_settled && (flush_ack || empty);

    // position counts the words of the line that have moved
    always_ff @(posedge head_clk or negedge head_rst_n)
        if (!head_rst_n) begin
            position <= 9'd0;
            head_valid <= 1'b0;
            head_data <= 8'd0;
            head_last <= 1'b0;
        end else begin
            if (head_valid && head_ready)
                position <= head_last ? 9'd0 : position + 9'd1;
            if (take || pad) begin
                head_valid <= 1'b1;
                head_data <= take ? stored[read_pointer[ABITS-1:0]] : 8'd0;
                head_last <= next_position == LAST_POSITION;
            end else if (head_ready) begin
                head_valid <= 1'b0;
            end
        end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    a_write_gray_step : assert property (@(posedge clk) disable iff (!fifo_rst_n)
        $countones(write_gray ^ $past(write_gray)) <= 1);

    a_read_gray_step : assert property (@(posedge head_clk) disable iff (!head_fifo_rst_n)
        $countones(read_gray ^ $past(read_gray)) <= 1);

    a_no_write_in_flush : assert property (@(posedge clk) disable iff (!fifo_rst_n)
        flush_request |-> !write);

    a_no_overflow : assert property (@(posedge clk) disable iff (!fifo_rst_n)
        write |-> (write_pointer - read_pointer_seen) < (ABITS + 1)'(DEPTH));

    a_level_in_range : assert property (@(posedge clk) disable iff (!fifo_rst_n)
        level_next <= (ABITS + 1)'(DEPTH));

endmodule
