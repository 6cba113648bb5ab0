// ============================================================================
// nde_comp.sv : dead-nozzle compensation of one nozzle
// ============================================================================

module nde_comp (
    input  logic        comp_en,
    input  logic [39:0] pixels,
    input  logic [8:0]  select,
    output logic [11:0] entry
);

    // Pixels n - 2 to n + 2 of the line that nozzle n prints. The select
    // holds the own dead flag and, for each neighbour, whether it hands over
    // its whole pixel or half of it (nde_share).
    logic [7:0] pixel [-2:2];

    always_comb begin
        for (int i = -2; i <= 2; i++) begin
            pixel[i] = pixels[8*(i+2) +: 8];
        end
    end

    // shares, the right neighbours' halves rounded down, the left ones' up
    logic [7:0]  share_right_1;
    logic [7:0]  share_right_2;
    logic [7:0]  share_left_1;
    logic [7:0]  share_left_2;
    logic [10:0] compensated;

    always_comb begin
        share_right_1 = select[7] ? pixel[1] : select[6] ? {1'b0, pixel[1][7:1]} : 8'd0;
        share_right_2 = select[5] ? pixel[2] : select[4] ? {1'b0, pixel[2][7:1]} : 8'd0;
        share_left_1  = select[3] ? pixel[-1] : select[2] ? {1'b0, pixel[-1][7:1]} + 8'(pixel[-1][0]) : 8'd0;
        share_left_2  = select[1] ? pixel[-2] : select[0] ? {1'b0, pixel[-2][7:1]} + 8'(pixel[-2][0]) : 8'd0;
    end

    // own pixel plus shares
    always_comb begin
        if (!comp_en) begin
            compensated = 11'(pixel[0]);
        end else if (select[8]) begin
            compensated = '0;
        end else begin
            compensated = 11'(pixel[0]) + 11'(share_right_1) + 11'(share_right_2)
                        + 11'(share_left_1) + 11'(share_left_2);
        end
    end

    assign entry = {select[8], compensated};

endmodule
