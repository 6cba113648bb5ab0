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

    logic [8:0]     stored [DEPTH];
    logic [ABITS:0] read_gray;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic             discard;
    logic             expect_first;
    logic             write;
    logic [ABITS:0]   write_pointer;
    logic [ABITS:0]   write_pointer_next;
    logic [ABITS:0]   write_gray;
    logic [ABITS:0]   read_gray_seen;
    logic [ABITS:0]   read_pointer_seen;
    logic [ABITS:0]   level_next;

    // After a FIFO reset the rest of the line is taken and dropped, and
    // writing resumes at the first line start.
    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n)
            discard <= 1'b1;
        else if (line_start)
            discard <= 1'b0;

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

    assign level_next = write_pointer_next - read_pointer_seen;

    always_ff @(posedge clk or negedge fifo_rst_n)
        if (!fifo_rst_n) begin
            fifo_level <= 9'd0;
            fifo_hold <= 1'b0;
        end else begin
            fifo_level <= 9'(level_next);
            fifo_hold <= !discard && level_next >= HOLD_LEVEL;
        end

    // Line framing, discarded words included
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
    // need no load multiplexers.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic       entry_clk;
        logic [8:0] entry_word;

        nde_clkgate u_gate (
            .clk     (clk),
            .en      (write && write_pointer[ABITS-1:0] == ABITS'(i)),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk)
            entry_word <= {word_last, word_data};

        assign stored[i] = entry_word;
    end

    // ------------------------------------------------------------------------
    // Head side
    // ------------------------------------------------------------------------

    logic [ABITS:0] read_pointer;
    logic [ABITS:0] read_pointer_next;
    logic [ABITS:0] write_gray_seen;
    logic           take;

    for (genvar b = 0; b <= ABITS; b++) begin : g_write_sync
        nde_sync2 u_sync (
            .clk   (head_clk),
            .rst_n (head_rst_n),
            .d     (write_gray[b]),
            .q     (write_gray_seen[b])
        );
    end

    assign take = read_gray != write_gray_seen && (!head_valid || head_ready);
    assign read_pointer_next = read_pointer + {{ABITS{1'b0}}, take};

    always_ff @(posedge head_clk or negedge head_rst_n)
        if (!head_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= to_gray(read_pointer_next);
        end

    always_ff @(posedge head_clk or negedge head_rst_n)
        if (!head_rst_n) begin
            head_valid <= 1'b0;
            head_data <= 8'd0;
            head_last <= 1'b0;
        end else if (take) begin
            head_valid <= 1'b1;
            {head_last, head_data} <= stored[read_pointer[ABITS-1:0]];
        end else if (head_ready) begin
            head_valid <= 1'b0;
        end

endmodule
