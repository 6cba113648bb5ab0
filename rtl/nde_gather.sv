// ============================================================================
// nde_gather.sv : bank walk, compensation, staging and lane sequencing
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

    input  logic          flag_update,
    input  logic [8:0]    flag_update_pos,
    input  logic [3:0]    flag_update_data,

    output logic          word_valid,
    output logic [7:0]    word_data,
    output logic          word_last,
    input  logic          fifo_hold,

    output logic          lanes_idle
);

    localparam int BANKS      = 8;
    localparam int ROWS       = 4;
    localparam int SLOTS      = 3;
    localparam int RING       = 8;
    localparam int FIFO_DEPTH = 3;
    localparam int LEAD       = 32;
    localparam int LAST_GROUP = 64;

    // ========================================================================
    // Line configuration
    // ========================================================================

    logic [2:0] row_bank  [ROWS];
    logic       row_half  [ROWS];
    logic       row_empty [ROWS];
    logic [1:0] bank_need [BANKS];
    logic [1:0] need_now  [BANKS];
    logic       eight;
    logic       eight_now;

    // halves that rows need
    always_comb begin
        eight_now = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
            for (int h = 0; h < 2; h++) begin
                need_now[b][h] = 1'b0;
                for (int r = 0; r < ROWS; r++) begin
                    if (!row_blank[r] && row_slot[4*r +: 4] == 4'(8*h + b)) begin
                        need_now[b][h] = 1'b1;
                    end
                end
            end
            if (&need_now[b]) begin
                eight_now = 1'b1;
            end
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
            eight <= 1'b0;
        end else if (line_start) begin
            for (int r = 0; r < ROWS; r++) begin
                row_bank[r]  <= row_slot[4*r +: 3];
                row_half[r]  <= row_slot[4*r+3];
                row_empty[r] <= row_blank[r];
            end
            for (int b = 0; b < BANKS; b++) begin
                bank_need[b] <= need_now[b];
            end
            eight <= eight_now;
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
    // Bank walk
    // ========================================================================

    // Every bank takes the same step: a group is four steps, one for each
    // segment, or eight when a bank holds two needed lines, half 0 first.
    // Group 64 reads nothing and forms positions 510 and 511.
    //
    // Block g needs the flags up to position 8g + 9. The walk starts it only
    // once the lanes have taken position 8g - 19, whose error word brought
    // the flag of 8g + 13, and the ring holds 0 to 31 at the line start, so
    // the walk never waits for a flag (a_flags_present).
    logic [6:0]  walk_group;
    logic [2:0]  walk_step;
    logic [2:0]  walk_slot;
    logic        walk_on;
    logic [2:0]  slot_busy;
    logic [2:0]  slot_ready;

    logic [6:0]  group_now;
    logic [2:0]  step_now;
    logic [2:0]  slot_now;
    logic        eight_use;
    logic [1:0]  need_use [BANKS];
    logic        walk_issue;
    logic        walk_last;
    logic [7:0]  issue;
    logic        issue_half [BANKS];

    // The walk starts from the new rows in the cycle of line_start itself,
    // which saves a cycle of latency.
    always_comb begin
        group_now = line_start ? 7'd0 : walk_group;
        step_now  = line_start ? 3'd0 : walk_step;
        slot_now  = line_start ? 3'b001 : walk_slot;
        eight_use = line_start ? eight_now : eight;
        for (int b = 0; b < BANKS; b++) begin
            need_use[b] = line_start ? need_now[b] : bank_need[b];
        end

        if (line_start) begin
            walk_issue = 1'b1;
        end else if (walk_step != 3'd0) begin
            walk_issue = walk_on;
        end else begin
            walk_issue = walk_on && !(|(walk_slot & slot_busy));
        end

        walk_last = eight_use ? (step_now == 3'd7) : (step_now[1:0] == 2'd3);

        for (int b = 0; b < BANKS; b++) begin
            issue_half[b] = eight_use ? step_now[2] : need_use[b][1];
            issue[b]      = walk_issue && !group_now[6] && need_use[b][issue_half[b]];
        end
    end

    // requests, straight to the banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read      <= '0;
            bank_read_addr <= '0;
            walk_group     <= '0;
            walk_step      <= '0;
            walk_slot      <= 3'b001;
            walk_on        <= 1'b0;
        end else begin
            bank_read <= issue;
            for (int b = 0; b < BANKS; b++) begin
                bank_read_addr[9*b +: 9] <= {issue_half[b], step_now[1:0], group_now[5:0]};
            end
            if (line_start) begin
                walk_on <= 1'b1;
            end
            if (walk_issue) begin
                if (walk_last) begin
                    walk_group <= group_now + 7'd1;
                    walk_step  <= '0;
                    walk_slot  <= {slot_now[1:0], slot_now[2]};
                    if (group_now == 7'(LAST_GROUP)) begin
                        walk_on <= 1'b0;
                    end
                end else begin
                    walk_group <= group_now;
                    walk_step  <= step_now + 3'd1;
                    walk_slot  <= slot_now;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    // Read data is registered two cycles after the request, so the step
    // follows the request by three registers.
    logic       step_valid [3];
    logic [6:0] step_group [3];
    logic [2:0] step_index [3];
    logic [2:0] step_slot  [3];
    logic       step_last  [3];
    logic       step_eight [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                step_valid[i] <= 1'b0;
                step_group[i] <= '0;
                step_index[i] <= '0;
                step_slot[i]  <= '0;
                step_last[i]  <= 1'b0;
                step_eight[i] <= 1'b0;
            end
        end else begin
            step_valid[0] <= walk_issue;
            step_group[0] <= group_now;
            step_index[0] <= step_now;
            step_slot[0]  <= slot_now;
            step_last[0]  <= walk_issue && walk_last;
            step_eight[0] <= eight_use;
            for (int i = 1; i < 3; i++) begin
                step_valid[i] <= step_valid[i-1];
                step_group[i] <= step_group[i-1];
                step_index[i] <= step_index[i-1];
                step_slot[i]  <= step_slot[i-1];
                step_last[i]  <= step_last[i-1];
                step_eight[i] <= step_eight[i-1];
            end
        end
    end

    logic       return_valid;
    logic [6:0] return_group;
    logic [1:0] return_segment;
    logic [2:0] return_slot;
    logic       return_first;

    assign return_valid   = step_valid[2];
    assign return_group   = step_group[2];
    assign return_segment = step_index[2][1:0];
    assign return_slot    = step_slot[2];
    assign return_first   = (return_group == 7'd0);

    // Each row's bank select is decoded a cycle ahead and kept once for each
    // byte of the word. A single select line drove all 64 bits through a
    // buffer tree of 1.0 ns, on the compensation path (run r13). A blank row
    // and block 64 select no bank and take zero pixels.
    logic        row_form   [ROWS];
    logic [7:0]  row_select [ROWS][8];
    logic [63:0] row_word   [ROWS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < ROWS; r++) begin
                for (int y = 0; y < 8; y++) begin
                    row_select[r][y] <= '0;
                end
            end
        end else begin
            for (int r = 0; r < ROWS; r++) begin
                for (int y = 0; y < 8; y++) begin
                    row_select[r][y] <= '0;
                    if (step_valid[1] && !row_empty[r] && !step_group[1][6]) begin
                        row_select[r][y][row_bank[r]] <= 1'b1;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int r = 0; r < ROWS; r++) begin
            row_form[r] = return_valid && (!step_eight[2] || (row_half[r] == step_index[2][2]));
            row_word[r] = '0;
            for (int y = 0; y < 8; y++) begin
                for (int b = 0; b < BANKS; b++) begin
                    row_word[r][8*y +: 8] = row_word[r][8*y +: 8] | ({8{row_select[r][y][b]}} & bank_read_data[64*b + 8*y +: 8]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flag ring
    // ------------------------------------------------------------------------

    // Entry (j, i) of a segment holds the flag of position 8 j' + i for the
    // group j' with j' mod 8 = j. The lanes' read of word (q + 32) mod 512
    // brings the flag of position q + 32. The reads of words 0 to 31 at the
    // end of a line leave positions 0 to 31 in place for the next line.
    logic [7:0] ring [4][RING];
    logic [9:0] arrive_count;
    logic       error_arrive;
    logic [8:0] arrive_word;

    assign arrive_word = arrive_count[8:0] + 9'(LEAD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                for (int j = 0; j < RING; j++) begin
                    ring[s][j] <= '0;
                end
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (error_arrive) begin
                    ring[s][arrive_word[5:3]][arrive_word[2:0]] <= error_read_data[16*s+15];
                end
                if (flag_update && (flag_update_pos < 9'(LEAD))) begin
                    ring[s][flag_update_pos[5:3]][flag_update_pos[2:0]] <= flag_update_data[s];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_count <= '0;
        end else if (line_start) begin
            arrive_count <= '0;
        end else if (error_arrive) begin
            arrive_count <= arrive_count + 10'd1;
        end
    end

    // Flags of positions 8g - 6 to 8g + 9 of the returning segment, chosen a
    // cycle ahead and decoded there into each entry's shares, so that the
    // ring's select and the share decode are off the compensation path.
    // Places outside the segment read as dead nozzles.
    logic [15:0] span_next;
    logic [6:0]  span_group;
    logic [1:0]  span_segment;
    logic [2:0]  ring_group;
    logic [8:0]  share_select [8];

    assign span_group   = step_group[1];
    assign span_segment = step_index[1][1:0];
    assign ring_group   = span_group[2:0];

    always_comb begin
        span_next[5:0]   = (span_group == 7'd0) ? 6'h3f : ring[span_segment][ring_group - 3'd1][7:2];
        span_next[13:6]  = span_group[6] ? 8'hff : ring[span_segment][ring_group];
        span_next[15:14] = (span_group >= 7'd63) ? 2'b11 : ring[span_segment][ring_group + 3'd1][1:0];
    end

    for (genvar e = 0; e < 8; e++) begin : g_share
        logic [8:0] select_next;

        nde_share u_share (
            .dead   (span_next[e +: 9]),
            .select (select_next)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                share_select[e] <= '0;
            end else if (step_valid[1]) begin
                share_select[e] <= select_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Compensation and staging
    // ------------------------------------------------------------------------

    // Row r forms entries (r + 2) mod 4 and that plus 4 of block g, positions
    // 8g - 2 + e. Its nozzles need up to four pixels of the previous word,
    // which each row keeps for every segment.
    wire [11:0] stage [4][SLOTS][8];

    for (genvar r = 0; r < ROWS; r++) begin : g_row
        localparam int FIRST = (r + 2) % 4;
        localparam int TAIL  = 4 - FIRST;

        logic [8*TAIL-1:0] tail      [4];
        logic [8*TAIL-1:0] tail_now;
        logic [95:0]       pixels;
        logic [11:0]       entry [2];

        // pixels 8g - 4 to 8g + 7, the older ones zero at the segment start
        always_comb begin
            tail_now = return_first ? '0 : tail[return_segment];
            pixels   = {row_word[r], tail_now, {8*(4-TAIL){1'b0}}};
        end

        for (genvar k = 0; k < 2; k++) begin : g_nozzle
            localparam int E = FIRST + 4 * k;

            nde_comp u_comp (
                .comp_en     (snap_comp_en),
                .pixels      (pixels[8*E +: 40]),
                .select      (share_select[E]),
                .entry       (entry[k])
            );
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int s = 0; s < 4; s++) begin
                    tail[s] <= '0;
                end
            end else if (row_form[r]) begin
                tail[return_segment] <= row_word[r][63 -: 8*TAIL];
            end
        end

        for (genvar s = 0; s < 4; s++) begin : g_segment
            for (genvar j = 0; j < SLOTS; j++) begin : g_slot
                logic        write;
                logic        stage_clock;
                logic [11:0] entry_a;
                logic [11:0] entry_b;

                assign write = row_form[r] && (return_segment == 2'(s)) && return_slot[j];

                nde_clkgate u_gate (
                    .clk     (clk),
                    .en      (write),
                    .test_en (scan_en),
                    .gclk    (stage_clock)
                );

                always_ff @(posedge stage_clock or negedge rst_n) begin
                    if (!rst_n) begin
                        entry_a <= '0;
                        entry_b <= '0;
                    end else begin
                        entry_a <= entry[0];
                        entry_b <= entry[1];
                    end
                end

                assign stage[s][j][FIRST]     = entry_a;
                assign stage[s][j][FIRST + 4] = entry_b;
            end
        end
    end

    // ========================================================================
    // Lane sequencing
    // ========================================================================

    // Position q takes entry (q + 2) mod 8 of block (q + 2) / 8, in slot
    // block mod 3.
    logic       running;
    logic [9:0] position;
    logic [2:0] entry_index;
    logic [2:0] pull_slot;
    logic       second_pending;
    logic       pair_first;
    logic       pair_last;

    logic       word_ready;
    logic       enter_position;
    logic       pop;
    logic [1:0] fifo_count;
    logic       block_done;

    assign word_ready     = (fifo_count != 2'd0) || error_arrive;
    assign enter_position = running && !second_pending && |(pull_slot & slot_ready) && word_ready && !fifo_hold;
    assign pop            = enter_position;
    assign block_done     = enter_position && ((entry_index == 3'd7) || (position == 10'd511));

    // position counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running        <= 1'b0;
            position       <= '0;
            entry_index    <= 3'd2;
            pull_slot      <= 3'b001;
            second_pending <= 1'b0;
            pair_first     <= 1'b0;
            pair_last      <= 1'b0;
        end else if (line_start) begin
            running        <= 1'b1;
            position       <= '0;
            entry_index    <= 3'd2;
            pull_slot      <= 3'b001;
            second_pending <= 1'b0;
        end else begin
            second_pending <= (SEGMENTS == 2) && enter_position;
            if (enter_position) begin
                position    <= position + 10'd1;
                entry_index <= entry_index + 3'd1;
                pair_first  <= (position == 10'd0);
                pair_last   <= (position == 10'd511);
                if (entry_index == 3'd7) begin
                    pull_slot <= {pull_slot[1:0], pull_slot[2]};
                end
                if (position == 10'd511) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // A slot is busy from the start of its block's walk until the lanes have
    // taken its last entry, and ready once its last step has been formed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy  <= '0;
            slot_ready <= '0;
        end else if (line_start) begin
            slot_busy  <= 3'b001;
            slot_ready <= '0;
        end else begin
            for (int j = 0; j < SLOTS; j++) begin
                if (walk_issue && (walk_step == 3'd0) && walk_slot[j]) begin
                    slot_busy[j] <= 1'b1;
                end else if (block_done && pull_slot[j]) begin
                    slot_busy[j] <= 1'b0;
                end
                if (return_valid && step_last[2] && return_slot[j]) begin
                    slot_ready[j] <= 1'b1;
                end else if (block_done && pull_slot[j]) begin
                    slot_ready[j] <= 1'b0;
                end
            end
        end
    end

    // entries of the entering position
    logic [11:0] value_pull [4];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            value_pull[s] = '0;
            for (int j = 0; j < SLOTS; j++) begin
                if (pull_slot[j]) begin
                    value_pull[s] = value_pull[s] | stage[s][j][entry_index];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error-row read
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
    logic [10:0] error_pull [4];
    logic        push;

    assign outstanding = 3'(fifo_count) + 3'(error_read) + 3'(read_pending) + 3'(error_arrive);
    assign read_room   = (outstanding < 3'(FIFO_DEPTH)) || ((outstanding == 3'(FIFO_DEPTH)) && pop);
    assign read_issue  = !read_position[9] && read_room;
    assign push        = error_arrive && !(pop && (fifo_count == 2'd0));
    assign fifo_shift  = pop && (fifo_count != 2'd0);
    assign fifo_fill   = fifo_shift ? fifo_count - 2'd1 : fifo_count;

    // flag of the word read and down error of its position
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            arrive_field[s] = {error_read_data[16*s+15], error_read_data[16*s +: 10]};
            error_pull[s]   = (fifo_count != 2'd0) ? fifo[0][s] : arrive_field[s];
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
                error_read_addr <= 9'(LEAD);
                read_position   <= 10'd1;
            end else begin
                error_read <= read_issue;
                if (read_issue) begin
                    error_read_addr <= read_position[8:0] + 9'(LEAD);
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
    logic       drop_valid   [LANES];
    logic       drop_context [LANES];
    logic       drop_last    [LANES];
    logic [1:0] drop         [LANES];
    logic       back_valid   [LANES];

    assign enter       = enter_position || second_pending;
    assign enter_first = second_pending ? pair_first : (position == 10'd0);
    assign enter_last  = second_pending ? pair_last : (position == 10'd511);

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        logic [SEGMENTS*12-1:0] lane_value_pull;
        logic [SEGMENTS*11-1:0] lane_error_pull;

        for (genvar c = 0; c < SEGMENTS; c++) begin : g_context
            assign lane_value_pull[12*c +: 12] = value_pull[SEGMENTS*i + c];
            assign lane_error_pull[11*c +: 11] = error_pull[SEGMENTS*i + c];
        end

        nde_lane #(
            .LANES (LANES)
        ) u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .comp_en       (snap_comp_en),
            .diff_en       (snap_diff_en),
            .levels        (snap_levels),
            .thresholds    (thresholds),
            .levels_times7 (levels_times7),
            .pull_step     (enter_position),
            .value_pull    (lane_value_pull),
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

    // The word written for position q is the word read for it.
    logic [9:0] write_position;

    assign error_write      = back_valid[0];
    assign error_write_addr = write_position[8:0] + 9'(LEAD);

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

`ifndef SYNTHESIS
    // Registers start at random values, so the checks wait for the first
    // reset.
    bit reset_applied = 1'b0;

    always @(negedge rst_n) begin
        reset_applied <= 1'b1;
    end

    // flags in the ring for this line
    logic [9:0] flag_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_count <= 10'd512;
        end else if (line_start) begin
            flag_count <= 10'(LEAD);
        end else if (error_arrive && (flag_count != 10'd512)) begin
            flag_count <= flag_count + 10'd1;
        end
    end

    // lowest group whose block may still be formed
    logic [6:0] group_pending;

    assign group_pending = step_valid[2] ? step_group[2]
                         : step_valid[1] ? step_group[1]
                         : step_valid[0] ? step_group[0]
                         : walk_group;

    a_line_after_idle : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
        line_start |-> lanes_idle);

    a_queue_fits : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
        push |-> (fifo_count != 2'(FIFO_DEPTH)) || fifo_shift);

    a_pop_has_word : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
        pop |-> word_ready);

    // A flag of group h overwrites group h - 8, which block h - 7 is the
    // last to need.
    a_ring_free : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
        error_arrive |-> (7'(arrive_count[9:3]) + 7'd4 <= group_pending + 7'd6));

    a_flags_present : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
        step_valid[1] |-> ((span_group >= 7'd63) ? (flag_count == 10'd512)
                                                 : (flag_count >= {span_group[5:0], 3'd0} + 10'd10)));

    a_slot_free : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
        (walk_issue && (step_now == 3'd0) && !line_start) |-> !(|(walk_slot & slot_busy)));

    for (genvar r = 0; r < ROWS; r++) begin : g_check
        a_row_was_read : assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
            (row_form[r] && !row_empty[r] && !return_group[6]) |-> $past(bank_read[row_bank[r]], 2));
    end
`endif

endmodule
