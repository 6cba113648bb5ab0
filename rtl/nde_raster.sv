// ============================================================================
// nde_raster.sv : raster input, line counters and slot flags
// ============================================================================

module nde_raster (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        raster_valid,
    input  logic [63:0] raster_data,
    output logic        raster_ready,

    input  logic        start,
    input  logic        busy,
    input  logic        clearing,
    input  logic [15:0] print_lines,
    input  logic        line_start,
    input  logic [16:0] line_next,
    input  logic [15:0] slot_handover,

    output logic        rast_valid,
    output logic [2:0]  rast_bank,
    output logic [8:0]  rast_addr,
    output logic [63:0] rast_data,
    input  logic        rast_taken,

    output logic [15:0] slot_complete,
    output logic        draining
);

    // ------------------------------------------------------------------------
    // Port side
    // ------------------------------------------------------------------------

    logic [15:0] port_line;
    logic [7:0]  port_word;
    logic        accept;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        out_free;

    assign accept = raster_valid && raster_ready;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            port_line <= 16'd0;
            port_word <= 8'd0;
        end else if (start) begin
            port_line <= 16'd0;
            port_word <= 8'd0;
        end else if (accept) begin
            port_word <= port_word + 8'd1;
            if (port_word == 8'hFF)
                port_line <= port_line + 16'd1;
        end

    // raster_ready is registered, so it is decided for the next cycle from
    // the words held and from the line lead as they stand now. Both outcomes
    // of this cycle's transfer are worked out ahead, and the late
    // raster_valid only chooses between them.
    logic [15:0] line_after;
    logic        allowed_now;
    logic        allowed_after;
    logic [1:0]  held_after;
    logic        ready_if_taken;
    logic        ready_if_not;

    assign line_after = (port_word == 8'hFF) ? port_line + 16'd1 : port_line;

    // Lines left of the print, registered from the port's line of the cycle
    // before, so that the ready decision and the drain read no compare of
    // their own and the late raster_valid meets only the selection. In the
    // cycle after a line's last word the flag still holds the old line's
    // compare, so no word is offered then, and none in the cycle of a line's
    // last word, whose next line's compare is not known yet. In the cycle
    // after START the flag holds the old print's compare, while busy masks it.
    logic left_now;
    logic line_wrapped;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            left_now <= 1'b0;
            line_wrapped <= 1'b0;
        end else begin
            left_now <= port_line < print_lines;
            line_wrapped <= accept && port_word == 8'hFF;
        end

    assign allowed_now = busy ? !start && !clearing && port_line < print_lines && {1'b0, port_line} <= line_next
                              : !start && !clearing && left_now && !line_wrapped;
    assign allowed_after = busy ? !start && !clearing && line_after < print_lines && {1'b0, line_after} <= line_next
                                : !start && !clearing && left_now && !line_wrapped && port_word != 8'hFF;

    // Lines that an ended print left untaken are still taken and written
    // into their slots, where no line reads them, and START clears their
    // flags. print_lines holds the ended print's length until START.
    assign draining = !busy && left_now;

    assign held_after = {1'b0, rast_valid} + {1'b0, skid_valid} - {1'b0, rast_taken};
    assign ready_if_taken = allowed_after && held_after == 2'd0;
    assign ready_if_not = allowed_now && held_after != 2'd2;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            raster_ready <= 1'b0;
        else
            raster_ready <= accept ? ready_if_taken : ready_if_not;

    // ------------------------------------------------------------------------
    // Write offer with skid register
    // ------------------------------------------------------------------------

    assign out_free = !rast_valid || rast_taken;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rast_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (start) begin
            rast_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            rast_valid <= skid_valid || accept;
            skid_valid <= skid_valid && accept;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rast_data <= 64'd0;
            skid_data <= 64'd0;
        end else if (out_free) begin
            if (skid_valid)
                rast_data <= skid_data;
            else if (accept)
                rast_data <= raster_data;
            if (skid_valid && accept)
                skid_data <= raster_data;
        end else if (accept) begin
            skid_data <= raster_data;
        end

    // ------------------------------------------------------------------------
    // Bank side
    // ------------------------------------------------------------------------

    logic [15:0] write_line;
    logic [7:0]  write_word;
    logic        line_written;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_line <= 16'd0;
            write_word <= 8'd0;
        end else if (start) begin
            write_line <= 16'd0;
            write_word <= 8'd0;
        end else if (rast_taken) begin
            write_line <= write_line + {15'd0, write_word == 8'hFF};
            write_word <= write_word + 8'd1;
        end

    assign rast_bank = write_line[2:0];
    assign rast_addr = {write_line[3], write_word};

    // Slot flags. line_next is N + 1 from the cycle of line_start on, and a
    // written line M keeps its slot while M >= N - 14.
    logic [15:0] slot_cleared;
    logic [15:0] slot_set;

    assign line_written = rast_taken && write_word == 8'hFF && {1'b0, write_line} + 17'd15 >= line_next;

    for (genvar s = 0; s < 16; s++) begin : g_slot
        assign slot_cleared[s] = line_start && slot_handover[s];
        assign slot_set[s] = line_written && write_line[3:0] == 4'(s);
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            slot_complete <= 16'd0;
        else if (start)
            slot_complete <= 16'd0;
        else
            slot_complete <= (slot_complete & ~slot_cleared) | slot_set;

endmodule
