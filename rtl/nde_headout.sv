// ============================================================================
// nde_headout.sv : head FIFO into the head_clk domain
// ============================================================================

module nde_headout #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fifo_rst_n,
    input  logic        scan_en,

    input  logic        word_valid,
    input  logic [7:0]  word_data,
    input  logic        word_last,
    input  logic        line_start,
    output logic        fifo_hold,
    output logic        first_written,
    output logic        last_written,
    output logic [8:0]  fifo_level,
    output logic [15:0] fifo_depth,
    output logic        flush_wait,
    output logic        head_reset_seen,

    input  logic        head_clk,
    input  logic        head_rst_n,
    input  logic        head_fifo_rst_n,
    output logic        head_valid,
    output logic [7:0]  head_data,
    output logic        head_last,
    input  logic        head_ready
);

    localparam int DEPTH        = (LANES > 2) ? 320 : 64;
    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int POINTER_BITS = $clog2(2 * DEPTH);

    // The pointers count through 2 x DEPTH values in the middle of the Gray
    // sequence (192 to 831 at 320 entries). The reflected code is symmetric
    // about its middle, so the wrap from the last value to the first changes
    // only the top bit.
    localparam int WINDOW_FIRST = ((1 << POINTER_BITS) - 2 * DEPTH) / 2;
    localparam int WINDOW_LAST  = WINDOW_FIRST + 2 * DEPTH - 1;

    localparam logic [POINTER_BITS-1:0] FIRST      = POINTER_BITS'(WINDOW_FIRST);
    localparam logic [POINTER_BITS-1:0] LAST       = POINTER_BITS'(WINDOW_LAST);
    localparam logic [POINTER_BITS-1:0] FIRST_CODE = FIRST ^ (FIRST >> 1);

    // The hold is set while 8 entries or fewer are free after this cycle's
    // write, because the lanes still write in the cycle in which they see it
    // and up to 7 words behind it.
    localparam logic [POINTER_BITS-1:0] HOLD_LEVEL = POINTER_BITS'(DEPTH - 8);

    localparam logic [8:0] LAST_POSITION = 9'd511;

    // Codes are sent relative to the first value's code, so that a pointer
    // and the synchronizers that carry it all reset to zero.
    function automatic logic [POINTER_BITS-1:0] to_code(input logic [POINTER_BITS-1:0] pointer);
        return pointer ^ (pointer >> 1) ^ FIRST_CODE;
    endfunction

    function automatic logic [POINTER_BITS-1:0] from_code(input logic [POINTER_BITS-1:0] code);
        logic [POINTER_BITS-1:0] gray;
        logic [POINTER_BITS-1:0] binary;
        gray = code ^ FIRST_CODE;
        binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
        for (int b = POINTER_BITS - 2; b >= 0; b--)
            binary[b] = binary[b + 1] ^ gray[b];
        return binary;
    endfunction

    function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
        return (pointer == LAST) ? FIRST : pointer + 1'b1;
    endfunction

    function automatic logic [ADDRESS_BITS-1:0] step_address(input logic [ADDRESS_BITS-1:0] address);
        return (address == ADDRESS_BITS'(DEPTH - 1)) ? '0 : address + 1'b1;
    endfunction

    // words from behind to ahead, modulo 2 x DEPTH
    function automatic logic [POINTER_BITS-1:0] fill(input logic [POINTER_BITS-1:0] ahead,
                                                     input logic [POINTER_BITS-1:0] behind);
        return (ahead >= behind) ? ahead - behind : ahead - behind + POINTER_BITS'(2 * DEPTH);
    endfunction

    assign fifo_depth = 16'(DEPTH);

    logic [7:0]              stored [2 ** ADDRESS_BITS];
    logic [POINTER_BITS-1:0] read_gray;
    logic                    flush_request;
    logic                    flush_ack;
    logic                    head_pending;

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

    // Flush after a core reset. A START written meanwhile waits for it, so
    // that the print's first line is not discarded. A head reset keeps the
    // wait until its own flush has ended.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            flush_wait <= 1'b1;
        else if (!(reset_pending || flush_request || flush_release))
            flush_wait <= 1'b0;

    assign head_reset_seen = head_pending_seen;

    logic                    write;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] write_pointer_next;
    logic [POINTER_BITS-1:0] write_gray;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [POINTER_BITS-1:0] read_gray_seen;
    logic [POINTER_BITS-1:0] read_pointer_seen;
    logic [POINTER_BITS-1:0] level_next;

    // word_valid comes from registers off the core reset (see the gather).
    assign write = word_valid && !discard;
    assign write_pointer_next = write ? step(write_pointer) : write_pointer;

    // The entry address is counted beside the pointer, so that the entry
    // decode starts from a register.
    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n) begin
            write_pointer <= FIRST;
            write_gray <= '0;
            write_address <= '0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= to_code(write_pointer_next);
            if (write)
                write_address <= step_address(write_address);
        end

    for (genvar b = 0; b < POINTER_BITS; b++) begin : g_read_sync
        nde_sync2 u_sync (
            .clk   (clk),
            .rst_n (fifo_rst_n),
            .d     (read_gray[b]),
            .q     (read_gray_seen[b])
        );
    end

    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n)
            read_pointer_seen <= FIRST;
        else
            read_pointer_seen <= from_code(read_gray_seen);

    // Words left from before a reset are not counted in the fill. discard
    // follows a core reset only through u_core_running, so flush_wait, which
    // rst_n sets at once, also clears the fill until the flush has ended.
    logic uncounted;

    assign level_next = fill(write_pointer_next, read_pointer_seen);
    assign uncounted = discard || flush_wait;

    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n) begin
            fifo_level <= 9'd0;
            fifo_hold <= 1'b0;
        end else begin
            fifo_level <= uncounted ? 9'd0 : 9'(level_next);
            fifo_hold <= !uncounted && level_next >= HOLD_LEVEL;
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
            .en      (write && write_address == ADDRESS_BITS'(i)),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk)
            entry_word <= word_data;

        assign stored[i] = entry_word;
    end

    // The codes of the read address above the last entry read zero, because
    // the equivalence proof compares the read for every address value and 320
    // entries leave 192 of the 512 codes unused.
    for (genvar i = DEPTH; i < 2 ** ADDRESS_BITS; i++) begin : g_unused
        assign stored[i] = 8'd0;
    end

    // ------------------------------------------------------------------------
    // Head side
    // ------------------------------------------------------------------------

    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] read_pointer_next;
    logic [ADDRESS_BITS-1:0] read_address;
    logic [POINTER_BITS-1:0] write_gray_seen;
    logic                    request_seen;
    logic                    request_settled;
    logic                    flushing;
    logic                    padding;
    logic                    empty;
    logic                    advance;
    logic                    take;
    logic                    pad;
    logic                    drain;
    logic [8:0]              position;
    logic [8:0]              next_position;

    for (genvar b = 0; b < POINTER_BITS; b++) begin : g_write_sync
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
    assign read_pointer_next = (take || drain) ? step(read_pointer) : read_pointer;

    always_ff @(posedge head_clk or negedge head_fifo_rst_n)
        if (!head_fifo_rst_n) begin
            read_pointer <= FIRST;
            read_gray <= '0;
            read_address <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= to_code(read_pointer_next);
            if (take || drain)
                read_address <= step_address(read_address);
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
                head_data <= take ? stored[read_address] : 8'd0;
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
        write |-> fill(write_pointer, read_pointer_seen) < POINTER_BITS'(DEPTH));

    a_flush_leaves_empty : assert property (@(posedge head_clk) disable iff (!head_fifo_rst_n)
        flush_ack |-> read_gray == write_gray_seen);

    // Unknown values pass, because a four-state simulation starts with the
    // resets and the pointers unknown.
    a_write_window : assert property (@(posedge clk) disable iff (!fifo_rst_n)
        $isunknown(write_pointer) || (write_pointer >= FIRST && write_pointer <= LAST));

    a_read_window : assert property (@(posedge head_clk) disable iff (!head_fifo_rst_n)
        $isunknown(read_pointer) || (read_pointer >= FIRST && read_pointer <= LAST));

    a_write_address : assert property (@(posedge clk) disable iff (!fifo_rst_n)
        $isunknown({write_pointer, write_address}) ||
        write_address == ADDRESS_BITS'((write_pointer - FIRST) % POINTER_BITS'(DEPTH)));

    a_read_address : assert property (@(posedge head_clk) disable iff (!head_fifo_rst_n)
        $isunknown({read_pointer, read_address}) ||
        read_address == ADDRESS_BITS'((read_pointer - FIRST) % POINTER_BITS'(DEPTH)));

    a_level_in_range : assert property (@(posedge clk) disable iff (!fifo_rst_n)
        $isunknown(level_next) || level_next <= POINTER_BITS'(DEPTH));

endmodule
