// ============================================================================
// nde_gather.sv : bank requests, lane staging and lane sequencing
// ============================================================================

module nde_gather #(
    parameter  int LANES    = 4,
    localparam int SEGMENTS = 4 / LANES
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          word_rst_n,
    input  logic          scan_en,

    input  logic          line_start,
    input  logic [15:0]   row_slot,
    input  logic [3:0]    row_blank,
    input  logic [31:0]   snap_levels,
    input  logic          snap_comp_en,
    input  logic          snap_diff_en,

    output logic [7:0]    bank_read,
    output logic [71:0]   bank_read_addr,
    input  logic [511:0]  bank_read_data,

    output logic          error_read,
    output logic [8:0]    error_read_addr,
    input  logic [63:0]   error_read_data,
    output logic          error_write,
    output logic [8:0]    error_write_addr,
    output logic [63:0]   error_write_data,

    output logic          word_valid,
    output logic [7:0]    word_data,
    output logic          word_last,
    input  logic          fifo_hold,

    output logic          lanes_idle
);

    localparam int BANKS      = 8;
    localparam int ROWS       = 4;
    localparam int SLOTS      = 3;
    localparam int FIFO_DEPTH = 3;

    // ========================================================================
    // Line configuration
    // ========================================================================

    logic [2:0] row_bank  [ROWS];
    logic       row_half  [ROWS];
    logic       row_empty [ROWS];
    logic [1:0] bank_need [BANKS];
    logic [1:0] need_now  [BANKS];
    logic [7:0] bank_used;
    logic [7:0] bank_used_now;

    // halves that rows need
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int h = 0; h < 2; h++) begin
                need_now[b][h] = 1'b0;
                for (int r = 0; r < ROWS; r++) begin
                    if (!row_blank[r] && row_slot[4*r +: 4] == 4'(8*h + b)) begin
                        need_now[b][h] = 1'b1;
                    end
                end
            end
            bank_used_now[b] = |need_now[b];
            bank_used[b]     = |bank_need[b];
        end
    end

    // rows of this line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < ROWS; r++) begin
                row_bank[r]  <= '0;
                row_half[r]  <= 1'b0;
                row_empty[r] <= 1'b1;
            end
            for (int b = 0; b < BANKS; b++) begin
                bank_need[b] <= '0;
            end
        end else if (line_start) begin
            for (int r = 0; r < ROWS; r++) begin
                row_bank[r]  <= row_slot[4*r +: 3];
                row_half[r]  <= row_slot[4*r+3];
                row_empty[r] <= row_blank[r];
            end
            for (int b = 0; b < BANKS; b++) begin
                bank_need[b] <= need_now[b];
            end
        end
    end

    // thresholds and 7 * L(k)
    logic [23:0] thresholds;
    logic [43:0] levels_times7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            thresholds    <= '0;
            levels_times7 <= '0;
        end else begin
            for (int i = 0; i < 3; i++) begin
                thresholds[8*i +: 8] <= 8'((9'(snap_levels[8*i +: 8]) + 9'(snap_levels[8*i+8 +: 8]) + 9'd1) >> 1);
            end
            for (int k = 0; k < 4; k++) begin
                levels_times7[11*k +: 11] <= (11'(snap_levels[8*k +: 8]) << 3) - 11'(snap_levels[8*k +: 8]);
            end
        end
    end

    // ========================================================================
    // Bank requests
    // ========================================================================

    // Each bank walks its own list: for every group, the halves that rows
    // need, and the four segments of each. A bank runs ahead while a staging
    // slot is marked to do for it. Slot numbers are one-hot.
    logic [7:0] slot_todo [SLOTS];
    logic [7:0] slot_owed [SLOTS];
    logic       allocate;
    logic [2:0] allocate_slot;

    logic [2:0] issue_step  [BANKS];
    logic [2:0] issue_slot  [BANKS];
    logic [5:0] issue_group [BANKS];
    logic [2:0] step_now    [BANKS];
    logic [2:0] slot_now    [BANKS];
    logic [5:0] group_now   [BANKS];
    logic [1:0] need_use    [BANKS];
    logic       issue       [BANKS];
    logic       issue_half  [BANKS];
    logic       issue_last  [BANKS];

    // The walk starts from the new rows in the cycle of line_start itself,
    // which saves a cycle of latency.
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            step_now[b]   = line_start ? 3'd0 : issue_step[b];
            slot_now[b]   = line_start ? 3'b001 : issue_slot[b];
            group_now[b]  = line_start ? 6'd0 : issue_group[b];
            need_use[b]   = line_start ? need_now[b] : bank_need[b];
            issue[b]      = line_start ? bank_used_now[b] : |(slot_now[b] & {slot_todo[2][b], slot_todo[1][b], slot_todo[0][b]});
            issue_half[b] = (&need_use[b]) ? step_now[b][2] : need_use[b][1];
            issue_last[b] = (&need_use[b]) ? (step_now[b] == 3'd7) : (step_now[b][1:0] == 2'd3);
        end
    end

    // read requests, straight to the banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read      <= '0;
            bank_read_addr <= '0;
            for (int b = 0; b < BANKS; b++) begin
                issue_step[b]  <= '0;
                issue_slot[b]  <= 3'b001;
                issue_group[b] <= '0;
            end
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                bank_read[b]             <= issue[b];
                bank_read_addr[9*b +: 9] <= {issue_half[b], step_now[b][1:0], group_now[b]};
                issue_step[b]            <= step_now[b];
                issue_slot[b]            <= slot_now[b];
                issue_group[b]           <= group_now[b];
                if (issue[b]) begin
                    if (issue_last[b]) begin
                        issue_step[b]  <= '0;
                        issue_slot[b]  <= {slot_now[b][1:0], slot_now[b][2]};
                        issue_group[b] <= group_now[b] + 6'd1;
                    end else begin
                        issue_step[b] <= step_now[b] + 3'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    // The bank answers in the order of its requests, so the return side
    // repeats the walk instead of carrying a tag with each read.
    logic [7:0] read_sent;
    logic [7:0] read_return;
    logic [2:0] return_step    [BANKS];
    logic [2:0] return_slot    [BANKS];
    logic       return_half    [BANKS];
    logic [1:0] return_segment [BANKS];
    logic       return_last    [BANKS];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            return_half[b]    = (&bank_need[b]) ? return_step[b][2] : bank_need[b][1];
            return_segment[b] = return_step[b][1:0];
            return_last[b]    = (&bank_need[b]) ? (return_step[b] == 3'd7) : (return_step[b][1:0] == 2'd3);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sent   <= '0;
            read_return <= '0;
            for (int b = 0; b < BANKS; b++) begin
                return_step[b] <= '0;
                return_slot[b] <= 3'b001;
            end
        end else begin
            read_sent   <= bank_read;
            read_return <= read_sent;
            for (int b = 0; b < BANKS; b++) begin
                if (line_start) begin
                    return_step[b] <= '0;
                    return_slot[b] <= 3'b001;
                end else if (read_return[b]) begin
                    if (return_last[b]) begin
                        return_step[b] <= '0;
                        return_slot[b] <= {return_slot[b][1:0], return_slot[b][2]};
                    end else begin
                        return_step[b] <= return_step[b] + 3'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Staging slots
    // ------------------------------------------------------------------------

    // Group g of every segment sits in slot g mod 3. A slot is to do for the
    // banks that still have to send its reads, and owed by those whose reads
    // have not yet returned.
    logic [7:0] todo_next [SLOTS];
    logic [7:0] owed_next [SLOTS];

    always_comb begin
        for (int j = 0; j < SLOTS; j++) begin
            todo_next[j] = line_start ? bank_used_now : slot_todo[j];
            owed_next[j] = line_start ? bank_used_now : slot_owed[j];
        end
        for (int j = 0; j < SLOTS; j++) begin
            for (int b = 0; b < BANKS; b++) begin
                if (issue[b] && issue_last[b] && slot_now[b][j]) begin
                    todo_next[j][b] = 1'b0;
                end
                if (read_return[b] && return_last[b] && return_slot[b][j]) begin
                    owed_next[j][b] = 1'b0;
                end
            end
            if (allocate && allocate_slot[j]) begin
                todo_next[j] = bank_used;
                owed_next[j] = bank_used;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < SLOTS; j++) begin
                slot_todo[j] <= '0;
                slot_owed[j] <= '0;
            end
        end else begin
            for (int j = 0; j < SLOTS; j++) begin
                slot_todo[j] <= todo_next[j];
                slot_owed[j] <= owed_next[j];
            end
        end
    end

    // Each row stages the whole word of its line, because a nozzle takes the
    // pixels of its dead neighbours from its own row's line as well. Rows
    // that share a line take the same read.
    logic        row_hit     [ROWS];
    logic [1:0]  row_segment [ROWS];
    logic [2:0]  row_slot_in [ROWS];
    logic [63:0] row_data    [ROWS];

    always_comb begin
        for (int r = 0; r < ROWS; r++) begin
            row_hit[r]     = read_return[row_bank[r]] && (return_half[row_bank[r]] == row_half[r]) && !row_empty[r];
            row_segment[r] = return_segment[row_bank[r]];
            row_slot_in[r] = return_slot[row_bank[r]];
            row_data[r]    = bank_read_data[64*row_bank[r] +: 64];
        end
    end

    // staging words of each row's line
    wire  [63:0] stage [4][SLOTS][ROWS];

    for (genvar s = 0; s < 4; s++) begin : g_segment
        for (genvar j = 0; j < SLOTS; j++) begin : g_slot
            for (genvar r = 0; r < ROWS; r++) begin : g_row
                logic        write;
                logic        stage_clock;
                logic [63:0] word;

                assign write = row_hit[r] && (row_segment[r] == 2'(s)) && row_slot_in[r][j];

                nde_clkgate u_gate (
                    .clk     (clk),
                    .en      (write),
                    .test_en (scan_en),
                    .gclk    (stage_clock)
                );

                always_ff @(posedge stage_clock or negedge rst_n) begin
                    if (!rst_n) begin
                        word <= '0;
                    end else begin
                        word <= row_data[r];
                    end
                end

                assign stage[s][j][r] = word;
            end
        end
    end

    // ========================================================================
    // Lane sequencing
    // ========================================================================

    // Entering position q shifts pixel q + 2 into the lanes and the error-row
    // word of q + 4. Position 0 also takes pixels 0 and 1, and four priming
    // steps put words 0 to 3 in place before it.
    logic       running;
    logic [9:0] position;
    logic [9:0] pull_position;
    logic [2:0] pull_slot;
    logic [2:0] prime_count;
    logic       second_pending;
    logic       pair_first;
    logic       pair_last;

    logic       word_ready;
    logic       pixels_ready;
    logic       errors_ready;
    logic       enter_position;
    logic       prime;
    logic       pop;
    logic [1:0] fifo_count;
    logic       error_arrive;
    logic [2:0] slot_ready;

    // entry conditions
    always_comb begin
        for (int j = 0; j < SLOTS; j++) begin
            slot_ready[j] = (slot_owed[j] == 8'd0);
        end
    end

    assign word_ready     = (fifo_count != 2'd0) || error_arrive;
    assign pixels_ready   = pull_position[9] || |(pull_slot & slot_ready);
    assign errors_ready   = (position >= 10'd508) || word_ready;
    assign enter_position = running && !second_pending && prime_count[2] && pixels_ready && errors_ready && !fifo_hold;
    assign prime          = running && !prime_count[2] && word_ready;
    assign pop            = prime || (enter_position && (position < 10'd508));
    assign allocate_slot  = pull_slot;

    // Pulling the last pixel of group h frees its slot for group h + 3.
    assign allocate = enter_position && (pull_position[2:0] == 3'd7) && (pull_position[9:3] <= 7'd60);

    // position counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running        <= 1'b0;
            position       <= '0;
            pull_position  <= '0;
            pull_slot      <= 3'b001;
            prime_count    <= '0;
            second_pending <= 1'b0;
            pair_first     <= 1'b0;
            pair_last      <= 1'b0;
        end else if (line_start) begin
            running        <= 1'b1;
            position       <= '0;
            pull_position  <= 10'd2;
            pull_slot      <= 3'b001;
            prime_count    <= '0;
            second_pending <= 1'b0;
        end else begin
            second_pending <= (SEGMENTS == 2) && enter_position;
            if (prime) begin
                prime_count <= prime_count + 3'd1;
            end
            if (enter_position) begin
                position      <= position + 10'd1;
                pull_position <= pull_position + 10'd1;
                pair_first    <= (position == 10'd0);
                pair_last     <= (position == 10'd511);
                if (pull_position[2:0] == 3'd7) begin
                    pull_slot <= {pull_slot[1:0], pull_slot[2]};
                end
                if (position == 10'd511) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pixels from staging
    // ------------------------------------------------------------------------

    // Lane window k takes pixel q + 2 of the line that row (q + k) mod 4
    // prints, q being the entering position, so the lanes never choose a row.
    logic [1:0]  pull_row   [ROWS];
    logic [63:0] pull_word  [4][ROWS];
    logic [7:0]  row_pixel  [4][ROWS];
    logic [31:0] pixel_pull [4];
    logic [63:0] pixel_head [4];

    always_comb begin
        for (int k = 0; k < ROWS; k++) begin
            pull_row[k] = pull_position[1:0] + 2'd2 + 2'(k);
        end
        for (int s = 0; s < 4; s++) begin
            for (int r = 0; r < ROWS; r++) begin
                pull_word[s][r] = '0;
                for (int j = 0; j < SLOTS; j++) begin
                    pull_word[s][r] = pull_word[s][r] | ({64{pull_slot[j]}} & stage[s][j][r]);
                end
                if (pull_position[9] || row_empty[r]) begin
                    row_pixel[s][r] = '0;
                end else begin
                    row_pixel[s][r] = pull_word[s][r][8*pull_position[2:0] +: 8];
                end
                pixel_head[s][16*r +: 16] = row_empty[r] ? 16'd0 : stage[s][0][r][15:0];
            end
            for (int k = 0; k < ROWS; k++) begin
                pixel_pull[s][8*k +: 8] = row_pixel[s][pull_row[k]];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error-row read-ahead
    // ------------------------------------------------------------------------

    // Reads run ahead of the lanes while the words in flight and in the queue
    // fit the queue, so a stall never loses a word. Three entries cover the
    // read latency at one word a cycle.
    logic [9:0]  read_position;
    logic        read_pending;
    logic [2:0]  outstanding;
    logic        read_room;
    logic        read_issue;
    logic [10:0] arrive_field [4];
    logic [10:0] fifo      [FIFO_DEPTH][4];
    logic [10:0] fifo_next [FIFO_DEPTH][4];
    logic        fifo_shift;
    logic [1:0]  fifo_fill;
    logic [10:0] pop_field [4];
    logic [10:0] error_pull [4];
    logic        push;
    logic        outside_step;

    assign outstanding  = 3'(fifo_count) + 3'(error_read) + 3'(read_pending) + 3'(error_arrive);
    assign read_room    = (outstanding < 3'(FIFO_DEPTH)) || ((outstanding == 3'(FIFO_DEPTH)) && pop);
    assign read_issue   = !read_position[9] && read_room;
    assign push         = error_arrive && !(pop && (fifo_count == 2'd0));
    assign fifo_shift   = pop && (fifo_count != 2'd0);
    assign fifo_fill    = fifo_shift ? fifo_count - 2'd1 : fifo_count;
    assign outside_step = enter_position && (position >= 10'd508);

    // flag and down error of each segment
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            arrive_field[s] = {error_read_data[16*s+15], error_read_data[16*s +: 10]};
            pop_field[s]    = (fifo_count != 2'd0) ? fifo[0][s] : arrive_field[s];
            error_pull[s]   = outside_step ? {1'b1, 10'd0} : pop_field[s];
        end
    end

    // read issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_read      <= 1'b0;
            error_read_addr <= '0;
            read_position   <= 10'd512;
            read_pending    <= 1'b0;
            error_arrive    <= 1'b0;
        end else begin
            read_pending <= error_read;
            error_arrive <= read_pending;
            if (line_start) begin
                error_read      <= 1'b1;
                error_read_addr <= '0;
                read_position   <= 10'd1;
            end else begin
                error_read <= read_issue;
                if (read_issue) begin
                    error_read_addr <= read_position[8:0];
                    read_position   <= read_position + 10'd1;
                end
            end
        end
    end

    // queue of arrived words
    always_comb begin
        fifo_next = fifo;
        if (fifo_shift) begin
            for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
                fifo_next[i] = fifo[i+1];
            end
        end
        if (push) begin
            for (int i = 0; i < FIFO_DEPTH; i++) begin
                if (fifo_fill == 2'(i)) begin
                    fifo_next[i] = arrive_field;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= '0;
            for (int i = 0; i < FIFO_DEPTH; i++) begin
                for (int s = 0; s < 4; s++) begin
                    fifo[i][s] <= '0;
                end
            end
        end else begin
            fifo       <= fifo_next;
            fifo_count <= fifo_count + 2'(push) - 2'(fifo_shift);
        end
    end

    // ========================================================================
    // Lanes
    // ========================================================================

    logic       enter;
    logic       enter_first;
    logic       enter_last;
    logic       error_step;
    logic       drop_valid   [LANES];
    logic       drop_context [LANES];
    logic       drop_last    [LANES];
    logic [1:0] drop         [LANES];
    logic       back_valid   [LANES];

    assign enter       = enter_position || second_pending;
    assign enter_first = second_pending ? pair_first : (position == 10'd0);
    assign enter_last  = second_pending ? pair_last : (position == 10'd511);
    assign error_step  = prime || enter_position;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic [SEGMENTS*32-1:0] lane_pixel_pull;
        logic [SEGMENTS*64-1:0] lane_pixel_head;
        logic [SEGMENTS*11-1:0] lane_error_pull;

        for (genvar c = 0; c < SEGMENTS; c++) begin : g_context
            assign lane_pixel_pull[32*c +: 32] = pixel_pull[SEGMENTS*i + c];
            assign lane_pixel_head[64*c +: 64] = pixel_head[SEGMENTS*i + c];
            assign lane_error_pull[11*c +: 11] = error_pull[SEGMENTS*i + c];
        end

        nde_lane #(
            .LANES (LANES)
        ) u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .line_start    (line_start),
            .comp_en       (snap_comp_en),
            .diff_en       (snap_diff_en),
            .levels        (snap_levels),
            .thresholds    (thresholds),
            .levels_times7 (levels_times7),
            .pixel_step    (enter_position),
            .pixel_first   (position == 10'd0),
            .pixel_pull    (lane_pixel_pull),
            .pixel_head    (lane_pixel_head),
            .error_step    (error_step),
            .error_pull    (lane_error_pull),
            .enter         (enter),
            .enter_context (second_pending),
            .enter_first   (enter_first),
            .enter_last    (enter_last),
            .drop_valid    (drop_valid[i]),
            .drop_context  (drop_context[i]),
            .drop_last     (drop_last[i]),
            .drop          (drop[i]),
            .back_valid    (back_valid[i]),
            .back_field    (error_write_data[16*SEGMENTS*i +: 16*SEGMENTS])
        );
    end

    // ========================================================================
    // Head words
    // ========================================================================

    // With two lanes the first segment of each pair waits one cycle for the
    // second. These registers feed the head FIFO's write pointer and are off
    // the core reset: a core reset can take drop_valid low near a clock edge,
    // and word_valid resolves that into a whole write or none, so the pointer
    // never takes a partial increment.
    logic [1:0] drop_held [LANES];

    always_ff @(posedge clk or negedge word_rst_n) begin
        if (!word_rst_n) begin
            word_valid <= 1'b0;
            word_data  <= '0;
            word_last  <= 1'b0;
            for (int i = 0; i < LANES; i++) begin
                drop_held[i] <= '0;
            end
        end else begin
            word_valid <= drop_valid[0] && (int'(drop_context[0]) == SEGMENTS - 1);
            word_last  <= drop_valid[0] && (int'(drop_context[0]) == SEGMENTS - 1) && drop_last[0];
            for (int i = 0; i < LANES; i++) begin
                if (drop_valid[0] && !drop_context[0]) begin
                    drop_held[i] <= drop[i];
                end
                word_data[2*SEGMENTS*i+2*SEGMENTS-2 +: 2] <= drop[i];
                if (SEGMENTS == 2) begin
                    word_data[2*SEGMENTS*i +: 2] <= drop_held[i];
                end
            end
        end
    end

    // ========================================================================
    // Error-row write-back
    // ========================================================================

    logic [9:0] write_position;

    assign error_write      = back_valid[0];
    assign error_write_addr = write_position[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_position <= '0;
            lanes_idle     <= 1'b1;
        end else if (line_start) begin
            write_position <= '0;
            lanes_idle     <= 1'b0;
        end else if (error_write) begin
            write_position <= write_position + 10'd1;
            if (write_position == 10'd511) begin
                lanes_idle <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    a_line_after_idle : assert property (@(posedge clk) disable iff (!rst_n)
        line_start |-> lanes_idle);

    a_queue_fits : assert property (@(posedge clk) disable iff (!rst_n)
        push |-> (fifo_count != 2'(FIFO_DEPTH)) || fifo_shift);

    a_pop_has_word : assert property (@(posedge clk) disable iff (!rst_n)
        pop |-> word_ready);

    for (genvar r = 0; r < ROWS; r++) begin : g_check
        a_slot_owed : assert property (@(posedge clk) disable iff (!rst_n)
            row_hit[r] |-> |(row_slot_in[r] & {slot_owed[2][row_bank[r]], slot_owed[1][row_bank[r]], slot_owed[0][row_bank[r]]}));
    end

endmodule
