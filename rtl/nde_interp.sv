// ============================================================================
// nde_interp.sv : line-rate interpolator and print sequencing
// ============================================================================

module nde_interp (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            enc_tick,

    input  logic            start,
    input  logic [15:0]     print_len,
    input  logic [15:0]     line_pitch,
    input  logic [1:0]      ctrl_next,
    input  logic [15:0]     delays_next,
    input  logic [31:0]     levels_next,
    input  logic            line_time_clear,

    input  logic [15:0]     slot_complete,
    input  logic            first_written,
    input  logic            last_written,
    input  logic            lanes_idle,
    input  logic            flag_wait,
    input  logic            flag_busy,
    output logic            flag_grant,

    output logic            line_start,
    output logic [3:0][3:0] row_slot,
    output logic [3:0]      row_blank,
    output logic [31:0]     snap_levels,
    output logic            snap_comp_en,
    output logic            snap_diff_en,

    output logic            busy,
    output logic            line_active,
    output logic [15:0]     print_lines,
    output logic [16:0]     line_next,
    output logic [15:0]     slot_handover,
    output logic [15:0]     enc_period,
    output logic [15:0]     line_count,
    output logic [15:0]     drop_count,
    output logic [15:0]     late_count,
    output logic [15:0]     line_time,
    output logic [15:0]     latency,
    output logic            strobe_waited,
    output logic            strobe_dropped,
    output logic            late_line
);

    localparam logic signed [17:0] DISTANCE_START  = 18'sd256;
    localparam logic signed [17:0] DISTANCE_LOWEST = -18'sd130816;
    localparam logic signed [35:0] REMAINING_FLOOR = -36'sd17179869184;

    // ------------------------------------------------------------------------
    // Encoder period
    // ------------------------------------------------------------------------

    logic        tick;
    logic [15:0] tick_count;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            tick <= 1'b0;
        else
            tick <= enc_tick;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            tick_count <= 16'hFFFF;
        else if (tick)
            tick_count <= 16'd1;
        else if (tick_count != 16'hFFFF)
            tick_count <= tick_count + 16'd1;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            enc_period <= 16'hFFFF;
        else if (tick)
            enc_period <= tick_count;

    // ------------------------------------------------------------------------
    // Period accumulator
    // ------------------------------------------------------------------------

    // The accumulator steps two cycles behind the sampled tick, while the
    // products D * T and PITCH * T are formed. D * T is taken from D as it
    // stood at the tick, so the tick step adds back what the two steps in
    // between changed, up to two strobes and one earlier tick (ticks are at
    // least two cycles apart).

    logic signed [17:0] distance;
    logic signed [35:0] remaining;
    logic [15:0]        pitch;
    logic signed [34:0] distance_product;
    logic signed [33:0] pitch_product;
    logic signed [35:0] pitch_step;
    logic [1:0]         tick_delayed;
    logic [1:0]         busy_delayed;
    logic [1:0]         strobe_history;
    logic [1:0]         lower_history;

    nde_mult #(
        .WIDTH (18)
    ) u_distance_mult (
        .clk          (clk),
        .rst_n        (rst_n),
        .load         (tick),
        .multiplicand (distance),
        .multiplier   (tick_count),
        .product      (distance_product)
    );

    nde_mult #(
        .WIDTH (17)
    ) u_pitch_mult (
        .clk          (clk),
        .rst_n        (rst_n),
        .load         (tick),
        .multiplicand ($signed({1'b0, pitch})),
        .multiplier   (tick_count),
        .product      (pitch_product)
    );

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tick_delayed <= 2'b00;
            busy_delayed <= 2'b00;
        end else begin
            tick_delayed <= {tick_delayed[0], tick};
            busy_delayed <= {busy_delayed[0], busy};
        end

    logic               step;
    logic               step_tick;
    logic               lower;
    logic signed [17:0] distance_ticked;
    logic               tick_strobe;
    logic signed [17:0] pitch_signed;
    logic signed [35:0] pitch_term;
    logic signed [35:0] period_term;
    logic signed [35:0] tick_remaining;
    logic signed [35:0] remaining_lowered;
    logic signed [35:0] remaining_raised;
    logic               plain_strobe;
    logic               strobe;

    assign step = busy && busy_delayed[1];
    assign step_tick = step && tick_delayed[1];

    // Tick step. D is no longer lowered near the bottom of its range, which
    // only a line pitch far below the tick period can reach.
    assign lower = distance >= DISTANCE_LOWEST;
    assign distance_ticked = lower ? distance - 18'sd256 : distance;
    assign tick_strobe = distance <= DISTANCE_START;
    assign pitch_signed = $signed({2'b00, pitch});
    assign pitch_term = 36'(pitch_product);
    assign period_term = $signed({12'd0, enc_period, 8'd0});
    assign tick_remaining = distance_product
                          + (strobe_history[0] ? pitch_term : 36'sd0)
                          + (strobe_history[1] ? pitch_term : 36'sd0)
                          + (tick_strobe ? pitch_term : 36'sd0)
                          - (lower_history[1] ? period_term : 36'sd0)
                          - (lower ? period_term : 36'sd0);

    // Step between ticks. A stops at its floor while the encoder stands,
    // where D is 256 or more and A is not used.
    assign remaining_lowered = (remaining < REMAINING_FLOOR) ? remaining : remaining - 36'sd256;
    assign remaining_raised = remaining + pitch_step;
    assign plain_strobe = (remaining <= 36'sd256) && (distance < DISTANCE_START);

    assign strobe = step && (tick_delayed[1] ? tick_strobe : plain_strobe);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            distance <= DISTANCE_START;
        else if (start)
            distance <= DISTANCE_START;
        else if (step_tick)
            distance <= distance_ticked + (tick_strobe ? pitch_signed : 18'sd0);
        else if (strobe)
            distance <= distance + pitch_signed;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            remaining <= 36'sd0;
        else if (step_tick)
            remaining <= tick_remaining;
        else if (step)
            remaining <= plain_strobe ? remaining_raised : remaining_lowered;

    // PITCH * T - 256, the change of A on a strobe between ticks
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            pitch_step <= 36'sd0;
        else if (step_tick)
            pitch_step <= pitch_term - 36'sd256;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            strobe_history <= 2'b00;
            lower_history <= 2'b00;
        end else begin
            strobe_history <= {strobe_history[0], strobe};
            lower_history <= {lower_history[0], step_tick && lower};
        end

    // ------------------------------------------------------------------------
    // Print and line sequencing
    // ------------------------------------------------------------------------

    // Every strobe of a print takes the next line number on arrival, also
    // when it waits or is dropped, so the numbers of the line starts stay in
    // step with the encoder.
    logic [16:0]        taken;
    logic signed [17:0] taken_beyond;
    logic [16:0]        waiting_number;
    logic [16:0]        lines_started;
    logic               all_taken;
    logic               waiting;
    logic               last_seen;
    logic               strobe_taken;
    logic               start_now;
    logic               line_end;
    logic               line_active_next;
    logic [16:0]        start_number;
    logic signed [17:0] start_beyond;

    // taken_beyond is taken - P and reaches 14 once number P + 13 is taken
    assign all_taken = taken_beyond == 18'sd14;
    assign strobe_taken = strobe && busy && !all_taken;
    assign start_now = busy && (strobe_taken || waiting) && !line_active && !flag_busy && !flag_wait;
    assign line_end = line_active && last_seen && lanes_idle;
    assign line_active_next = start_now || (line_active && !line_end);

    assign start_number = waiting ? waiting_number : taken;
    assign start_beyond = $signed({1'b0, start_number}) - $signed({2'b00, print_lines});

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            busy <= 1'b0;
            print_lines <= 16'd0;
            pitch <= 16'd1;
        end else if (start) begin
            busy <= 1'b1;
            print_lines <= print_len;
            pitch <= (line_pitch == 16'd0) ? 16'd1 : line_pitch;
        end else if (all_taken && line_end && !waiting) begin
            busy <= 1'b0;
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            taken <= 17'd0;
            taken_beyond <= 18'sd0;
        end else if (start) begin
            taken <= 17'd0;
            taken_beyond <= -$signed({2'b00, print_len});
        end else if (strobe_taken) begin
            taken <= taken + 17'd1;
            taken_beyond <= taken_beyond + 18'sd1;
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lines_started <= 17'd0;
            line_next <= 17'd0;
        end else if (start) begin
            lines_started <= 17'd0;
            line_next <= 17'd0;
        end else if (start_now) begin
            lines_started <= lines_started + 17'd1;
            line_next <= start_number + 17'd1;
        end

    assign line_count = lines_started[16] ? 16'hFFFF : lines_started[15:0];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            line_active <= 1'b0;
            flag_grant <= 1'b1;
        end else begin
            line_active <= line_active_next;
            flag_grant <= !line_active_next;
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            last_seen <= 1'b0;
        else if (start_now)
            last_seen <= 1'b0;
        else if (last_written)
            last_seen <= 1'b1;

    // Waiting and dropped strobes
    logic wait_now;
    logic drop_now;

    assign wait_now = strobe_taken && (start_now ? waiting : !waiting);
    assign drop_now = strobe_taken && !start_now && waiting;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            waiting <= 1'b0;
        else if (start)
            waiting <= 1'b0;
        else if (start_now || strobe_taken)
            waiting <= wait_now || (waiting && !start_now);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            waiting_number <= 17'd0;
        else if (wait_now)
            waiting_number <= taken;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            strobe_waited <= 1'b0;
            strobe_dropped <= 1'b0;
        end else begin
            strobe_waited <= wait_now && (line_active || start_now);
            strobe_dropped <= drop_now;
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            drop_count <= 16'd0;
        else if (start)
            drop_count <= 16'd0;
        else if (drop_now && drop_count != 16'hFFFF)
            drop_count <= drop_count + 16'd1;

    // ------------------------------------------------------------------------
    // Slot hand-over
    // ------------------------------------------------------------------------

    // The line start of N hands the slots of lines Q + 2 to N + 1 to the
    // raster, Q being the last line start (line_next is Q + 1). After dropped
    // strobes these are several slots, and all sixteen from a gap of 16 on.
    logic [16:0] gap;
    logic [3:0]  first_slot;
    logic [15:0] handover_now;
    logic [15:0] slot_ready;

    assign gap = start_number + 17'd1 - line_next;
    assign first_slot = line_next[3:0] + 4'd1;

    for (genvar s = 0; s < 16; s++) begin : g_handover
        assign handover_now[s] = (gap[16:4] != 13'd0) || (4'(s) - first_slot) < gap[3:0];
    end

    // a handed-over slot is incomplete for the rows of this same line start
    assign slot_ready = slot_complete & ~handover_now;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            slot_handover <= 16'd0;
        else if (start_now)
            slot_handover <= handover_now;

    // ------------------------------------------------------------------------
    // Line start snapshot
    // ------------------------------------------------------------------------

    // Row r prints line M = N - d(r), with N = start_number
    logic [3:0] printed_slot [4];
    logic [3:0] blank_now;
    logic       late_now;

    for (genvar r = 0; r < 4; r++) begin : g_row
        logic [3:0] delay;
        logic       before_print;
        logic       after_print;

        assign delay = delays_next[4*r +: 4];
        assign printed_slot[r] = start_number[3:0] - delay;
        assign before_print = start_number < {13'd0, delay};
        assign after_print = start_beyond >= $signed({14'd0, delay});
        assign blank_now[r] = before_print || after_print || !slot_ready[printed_slot[r]];
    end

    assign late_now = start_beyond < 18'sd0 && !slot_ready[start_number[3:0]];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            line_start <= 1'b0;
        else
            line_start <= start_now;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            row_blank <= 4'hF;
            snap_levels <= 32'd0;
            snap_comp_en <= 1'b0;
            snap_diff_en <= 1'b0;
        end else if (start_now) begin
            row_blank <= blank_now;
            snap_levels <= levels_next;
            snap_comp_en <= ctrl_next[0];
            snap_diff_en <= ctrl_next[1];
        end

    for (genvar r = 0; r < 4; r++) begin : g_slot
        always_ff @(posedge clk or negedge rst_n)
            if (!rst_n)
                row_slot[r] <= 4'd0;
            else if (start_now)
                row_slot[r] <= printed_slot[r];
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            late_line <= 1'b0;
        else
            late_line <= start_now && late_now;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            late_count <= 16'd0;
        else if (start)
            late_count <= 16'd0;
        else if (start_now && late_now && late_count != 16'hFFFF)
            late_count <= late_count + 16'd1;

    // ------------------------------------------------------------------------
    // Line time and latency
    // ------------------------------------------------------------------------

    // Cycles since the line start, 0 in the cycle of line_start, so that the
    // count seen with a written pulse is the number of cycles from the line
    // start to the write.
    logic [15:0] line_cycles;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            line_cycles <= 16'hFFFF;
        else if (start_now)
            line_cycles <= 16'd0;
        else if (line_cycles != 16'hFFFF)
            line_cycles <= line_cycles + 16'd1;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            latency <= 16'd0;
        else if (first_written)
            latency <= line_cycles;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            line_time <= 16'd0;
        else if (line_time_clear)
            line_time <= last_written ? line_cycles : 16'd0;
        else if (last_written && line_cycles > line_time)
            line_time <= line_cycles;

endmodule
