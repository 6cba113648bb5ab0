// ============================================================================
// nde_share.sv : shares a nozzle takes from its dead neighbours
// ============================================================================

module nde_share (
    input  logic [8:0] dead,
    output logic [8:0] select
);

    // Flags n - 4 to n + 4, outside the segment as dead nozzles. A dead
    // neighbour whose far side has no live nozzle hands over its whole pixel.
    logic flag [-4:4];

    always_comb begin
        for (int i = -4; i <= 4; i++) begin
            flag[i] = dead[i+4];
        end
    end

    // own flag, then whole and half of right 1, right 2, left 1, left 2
    always_comb begin
        select[8] = flag[0];
        select[7] = flag[1] && flag[2] && flag[3];
        select[6] = flag[1] && !(flag[2] && flag[3]);
        select[5] = flag[1] && flag[2] && flag[3] && flag[4];
        select[4] = flag[1] && flag[2] && !(flag[3] && flag[4]);
        select[3] = flag[-1] && flag[-2] && flag[-3];
        select[2] = flag[-1] && !(flag[-2] && flag[-3]);
        select[1] = flag[-1] && flag[-2] && flag[-3] && flag[-4];
        select[0] = flag[-1] && flag[-2] && !(flag[-3] && flag[-4]);
    end

endmodule
