// ============================================================================
// nde_lane.sv : diffusion lane and quantizer
// ============================================================================

module nde_lane #(
    parameter  int LANES    = 4,
    localparam int SEGMENTS = 4 / LANES
) (
    input  logic                     clk,
    input  logic                     rst_n,

    input  logic                     comp_en,
    input  logic                     diff_en,
    input  logic [31:0]              levels,
    input  logic [23:0]              thresholds,
    input  logic [43:0]              levels_times7,

    input  logic                     pull_step,
    input  logic [SEGMENTS*12-1:0]   value_pull,
    input  logic [SEGMENTS*11-1:0]   error_pull,

    input  logic                     enter,
    input  logic                     enter_context,
    input  logic                     enter_first,
    input  logic                     enter_last,

    output logic                     drop_valid,
    output logic                     drop_context,
    output logic                     drop_last,
    output logic [1:0]               drop,

    output logic                     back_valid,
    output logic [SEGMENTS*16-1:0]   back_field
);

    // ========================================================================
    // Position entry
    // ========================================================================

    // The staging entry holds the compensated value and the dead flag. The
    // error word holds the flag of the error-row word to write back and the
    // down error of this position. With two segments a lane the second waits
    // one cycle in a holding register.
    logic [11:0] entry_value;
    logic [10:0] entry_error;
    logic [11:0] value_hold;
    logic [10:0] error_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value_hold <= '0;
            error_hold <= '0;
        end else if (pull_step) begin
            value_hold <= value_pull[SEGMENTS*12-1 -: 12];
            error_hold <= error_pull[SEGMENTS*11-1 -: 11];
        end
    end

    always_comb begin
        if ((SEGMENTS == 2) && enter_context) begin
            entry_value = value_hold;
            entry_error = error_hold;
        end else begin
            entry_value = value_pull[11:0];
            entry_error = error_pull[10:0];
        end
    end

    logic        dead_now;
    logic [11:0] level_sum;

    assign dead_now  = comp_en && entry_value[11];
    assign level_sum = diff_en ? $signed({1'b0, entry_value[10:0]}) + 12'($signed(entry_error[9:0]))
                               : {1'b0, entry_value[10:0]};

    logic              valid_1;
    logic              context_1;
    logic              first_1;
    logic              last_1;
    logic              dead_1;
    logic              flag_1;
    logic signed [11:0] level_sum_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1     <= 1'b0;
            context_1   <= 1'b0;
            first_1     <= 1'b0;
            last_1      <= 1'b0;
            dead_1      <= 1'b0;
            flag_1      <= 1'b0;
            level_sum_1 <= '0;
        end else begin
            valid_1     <= enter;
            context_1   <= enter_context;
            first_1     <= enter_first;
            last_1      <= enter_last;
            dead_1      <= dead_now;
            flag_1      <= entry_error[10];
            level_sum_1 <= level_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Thresholds and candidates outside the loop
    // ------------------------------------------------------------------------

    // The loop compares the carry with Ti - c - down and adds 7 * (c + down -
    // L(k)) to 7 * carry. A dead nozzle gets thresholds that no carry reaches.
    logic signed [11:0] carry_threshold [3];
    logic signed [14:0] candidate_times7 [4];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            if (dead_1) begin
                carry_threshold[i] = 12'sd2047;
            end else begin
                carry_threshold[i] = $signed({4'b0, thresholds[8*i +: 8]}) - level_sum_1;
            end
        end
        for (int k = 0; k < 4; k++) begin
            candidate_times7[k] = ($signed(15'(level_sum_1)) <<< 3) - 15'(level_sum_1)
                                - $signed({4'b0, levels_times7[11*k +: 11]});
        end
    end

    logic               valid_2;
    logic               context_2;
    logic               first_2;
    logic               last_2;
    logic               flag_2;
    logic               zero_carry_2;
    logic signed [11:0] level_sum_2;
    logic signed [11:0] threshold_2 [3];
    logic signed [14:0] candidate_2 [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2      <= 1'b0;
            context_2    <= 1'b0;
            first_2      <= 1'b0;
            last_2       <= 1'b0;
            flag_2       <= 1'b0;
            zero_carry_2 <= 1'b0;
            level_sum_2  <= '0;
            for (int i = 0; i < 3; i++) begin
                threshold_2[i] <= '0;
            end
            for (int k = 0; k < 4; k++) begin
                candidate_2[k] <= '0;
            end
        end else begin
            valid_2      <= valid_1;
            context_2    <= context_1;
            first_2      <= first_1;
            last_2       <= last_1;
            flag_2       <= flag_1;
            zero_carry_2 <= first_1 || !diff_en;
            level_sum_2  <= level_sum_1;
            for (int i = 0; i < 3; i++) begin
                threshold_2[i] <= carry_threshold[i];
            end
            for (int k = 0; k < 4; k++) begin
                candidate_2[k] <= candidate_times7[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Diffusion loop
    // ------------------------------------------------------------------------

    // carry_store[0] takes the new carry. With two segments a lane the entries
    // alternate, so the carry of the entering segment is the older one.
    logic signed [10:0] carry_store [SEGMENTS];
    logic signed [10:0] carry_in;
    logic [2:0]         above;
    logic signed [10:0] carry_next [4];
    logic [1:0]         size;

    assign carry_in = zero_carry_2 ? 11'sd0 : carry_store[SEGMENTS-1];

    // compare and select
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            above[i] = 12'(carry_in) >= threshold_2[i];
        end
        for (int k = 0; k < 4; k++) begin
            carry_next[k] = 11'((candidate_2[k] + (15'(carry_in) <<< 3) - 15'(carry_in)) >>> 4);
        end
        size = 2'(above[0]) + 2'(above[1]) + 2'(above[2]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < SEGMENTS; s++) begin
                carry_store[s] <= '0;
            end
        end else if (valid_2) begin
            carry_store[0] <= carry_next[size];
            for (int s = 1; s < SEGMENTS; s++) begin
                carry_store[s] <= carry_store[s-1];
            end
        end
    end

    logic               valid_3;
    logic               context_3;
    logic               first_3;
    logic               last_3;
    logic               flag_3;
    logic [1:0]         size_3;
    logic signed [10:0] carry_3;
    logic signed [11:0] level_sum_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3     <= 1'b0;
            context_3   <= 1'b0;
            first_3     <= 1'b0;
            last_3      <= 1'b0;
            flag_3      <= 1'b0;
            size_3      <= '0;
            carry_3     <= '0;
            level_sum_3 <= '0;
        end else begin
            valid_3     <= valid_2;
            context_3   <= context_2;
            first_3     <= first_2;
            last_3      <= last_2;
            flag_3      <= flag_2;
            size_3      <= size;
            carry_3     <= carry_in;
            level_sum_3 <= level_sum_2;
        end
    end

    assign drop_valid   = valid_3;
    assign drop_context = context_3;
    assign drop_last    = last_3;
    assign drop         = size_3;

    // ------------------------------------------------------------------------
    // Quantization error
    // ------------------------------------------------------------------------

    logic signed [11:0] error_now;

    assign error_now = level_sum_3 + 12'(carry_3) - $signed({4'b0, levels[8*size_3 +: 8]});

    logic               valid_4;
    logic               context_4;
    logic               first_4;
    logic               last_4;
    logic               flag_4;
    logic signed [11:0] error_4;
    logic               tail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_4   <= 1'b0;
            context_4 <= 1'b0;
            first_4   <= 1'b0;
            last_4    <= 1'b0;
            flag_4    <= 1'b0;
            error_4   <= '0;
            tail      <= 1'b0;
        end else begin
            valid_4   <= valid_3;
            context_4 <= context_3;
            first_4   <= first_3;
            last_4    <= last_3;
            flag_4    <= flag_3;
            error_4   <= error_now;
            tail      <= valid_4 && last_4 && (int'(context_4) == SEGMENTS - 1);
        end
    end

    // ========================================================================
    // Down error write-back
    // ========================================================================

    // Each segment keeps e(p-1) and e(p-2). The arrival of e(p) gives the sum
    // for p-1, and the cycle after the last arrival gives the sum for 511.
    for (genvar s = 0; s < SEGMENTS; s++) begin : g_back
        logic               arrive;
        logic               step;
        logic signed [11:0] error_last;
        logic signed [11:0] error_before;
        logic               first_last;
        logic               flag_last;
        logic signed [15:0] term_own;
        logic signed [15:0] term_next;
        logic signed [15:0] term_before;
        logic               sum_valid;
        logic               sum_flag;
        logic signed [11:0] sum_shifted;
        logic [9:0]         down_clamped;
        logic [15:0]        field;

        assign arrive = valid_4 && (int'(context_4) == s);
        assign step   = (arrive && !first_4) || tail;

        // last two errors
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                error_last   <= '0;
                error_before <= '0;
                first_last   <= 1'b0;
                flag_last    <= 1'b0;
            end else if (arrive) begin
                error_last   <= error_4;
                error_before <= error_last;
                first_last   <= first_4;
                flag_last    <= flag_4;
            end
        end

        // 5, 3, 1 inside the segment, 8, 3, 0 at position 0, 13, 0, 1 at 511
        always_comb begin
            if (tail) begin
                term_own    = (16'(error_last) <<< 3) + (16'(error_last) <<< 2) + 16'(error_last);
                term_next   = '0;
                term_before = 16'(error_before);
            end else begin
                if (first_last) begin
                    term_own    = 16'(error_last) <<< 3;
                    term_before = '0;
                end else begin
                    term_own    = (16'(error_last) <<< 2) + 16'(error_last);
                    term_before = 16'(error_before);
                end
                term_next = (16'(error_4) <<< 1) + 16'(error_4);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sum_valid   <= 1'b0;
                sum_flag    <= 1'b0;
                sum_shifted <= '0;
            end else begin
                sum_valid   <= step;
                sum_flag    <= flag_last;
                sum_shifted <= 12'((term_own + term_next + term_before) >>> 4);
            end
        end

        // clamp
        always_comb begin
            if (sum_shifted > 12'sd255) begin
                down_clamped = 10'd255;
            end else if (sum_shifted < -12'sd255) begin
                down_clamped = -10'sd255;
            end else begin
                down_clamped = sum_shifted[9:0];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                field <= '0;
            end else if (sum_valid) begin
                field <= {sum_flag, 5'b0, diff_en ? down_clamped : 10'd0};
            end
        end

        assign back_field[16*s +: 16] = field;
    end

    // With two segments a lane the first field is ready a cycle early and
    // holds until the second joins it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_valid <= 1'b0;
        end else begin
            back_valid <= g_back[SEGMENTS-1].sum_valid;
        end
    end

endmodule
