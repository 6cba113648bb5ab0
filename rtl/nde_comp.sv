// ============================================================================
// nde_comp.sv : dead-nozzle compensation of one nozzle
// ============================================================================

module nde_comp (
    input  logic        comp_en,
    input  logic [39:0] pixels,
    input  logic [8:0]  dead,
    output logic [11:0] entry
);

    // Pixels n - 2 to n + 2 of the line that nozzle n prints, and flags
    // n - 4 to n + 4. A place outside the segment comes in as a dead nozzle
    // with pixel 0.
    logic [7:0] pixel [-2:2];
    logic       flag  [-4:4];

    always_comb begin
        for (int i = -2; i <= 2; i++) begin
            pixel[i] = pixels[8*(i+2) +: 8];
        end
        for (int i = -4; i <= 4; i++) begin
            flag[i] = dead[i+4];
        end
    end

    // Shares that a dead neighbor hands to this nozzle. A neighbor whose far
    // side has no live nozzle hands over its whole pixel.
    logic [7:0]  share_right_1;
    logic [7:0]  share_right_2;
    logic [7:0]  share_left_1;
    logic [7:0]  share_left_2;
    logic [10:0] compensated;

    always_comb begin
        share_right_1 = '0;
        if (flag[1]) begin
            share_right_1 = (flag[2] && flag[3]) ? pixel[1] : {1'b0, pixel[1][7:1]};
        end

        share_right_2 = '0;
        if (flag[2] && flag[1]) begin
            share_right_2 = (flag[3] && flag[4]) ? pixel[2] : {1'b0, pixel[2][7:1]};
        end

        share_left_1 = '0;
        if (flag[-1]) begin
            share_left_1 = (flag[-2] && flag[-3]) ? pixel[-1] : {1'b0, pixel[-1][7:1]} + 8'(pixel[-1][0]);
        end

        share_left_2 = '0;
        if (flag[-2] && flag[-1]) begin
            share_left_2 = (flag[-3] && flag[-4]) ? pixel[-2] : {1'b0, pixel[-2][7:1]} + 8'(pixel[-2][0]);
        end
    end

    // own pixel plus shares
    always_comb begin
        if (!comp_en) begin
            compensated = 11'(pixel[0]);
        end else if (flag[0]) begin
            compensated = '0;
        end else begin
            compensated = 11'(pixel[0]) + 11'(share_right_1) + 11'(share_right_2)
                        + 11'(share_left_1) + 11'(share_left_2);
        end
    end

    assign entry = {flag[0], compensated};

endmodule
