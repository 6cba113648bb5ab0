--- a/rtl/nde_raster.sv
+++ b/rtl/nde_raster.sv
@@ -24,7 +24,8 @@
     output logic [63:0] rast_data,
     input  logic        rast_taken,
 
-    output logic [15:0] slot_complete
+    output logic [15:0] slot_complete,
+    output logic        draining
 );
 
     // ------------------------------------------------------------------------
@@ -65,8 +66,36 @@
     logic        ready_if_not;
 
     assign line_after = (port_word == 8'hFF) ? port_line + 16'd1 : port_line;
-    assign allowed_now = busy && !start && !clearing && port_line < print_lines && {1'b0, port_line} <= line_next;
-    assign allowed_after = busy && !start && !clearing && line_after < print_lines && {1'b0, line_after} <= line_next;
+
+    // Lines left of the print, registered from the port's line of the cycle
+    // before, so that the ready decision and the drain read no compare of
+    // their own and the late raster_valid meets only the selection. In the
+    // cycle after a line's last word the flag still holds the old line's
+    // compare, so no word is offered then, and none in the cycle of a line's
+    // last word, whose next line's compare is not known yet. In the cycle
+    // after START the flag holds the old print's compare, while busy masks it.
+    logic left_now;
+    logic line_wrapped;
+
+    always_ff @(posedge clk or negedge rst_n)
+        if (!rst_n) begin
+            left_now <= 1'b0;
+            line_wrapped <= 1'b0;
+        end else begin
+            left_now <= port_line < print_lines;
+            line_wrapped <= accept && port_word == 8'hFF;
+        end
+
+    assign allowed_now = busy ? !start && !clearing && port_line < print_lines && {1'b0, port_line} <= line_next
+                              : !start && !clearing && left_now && !line_wrapped;
+    assign allowed_after = busy ? !start && !clearing && line_after < print_lines && {1'b0, line_after} <= line_next
+                                : !start && !clearing && left_now && !line_wrapped && port_word != 8'hFF;
+
+    // Lines that an ended print left untaken are still taken and written
+    // into their slots, where no line reads them, and START clears their
+    // flags. print_lines holds the ended print's length until START.
+    assign draining = !busy && left_now;
+
     assign held_after = {1'b0, rast_valid} + {1'b0, skid_valid} - {1'b0, rast_taken};
     assign ready_if_taken = allowed_after && held_after == 2'd0;
     assign ready_if_not = allowed_now && held_after != 2'd2;
--- a/rtl/nde_regs.sv
+++ b/rtl/nde_regs.sv
@@ -28,6 +28,7 @@
 
     input  logic        busy,
     input  logic        line_active,
+    input  logic        draining,
     input  logic [15:0] enc_period,
     input  logic [15:0] line_count,
     input  logic [15:0] drop_count,
@@ -48,7 +49,7 @@
     input  logic        flag_timeout
 );
 
-    localparam logic [31:0] ID_VALUE = {16'h4E44, 8'h01, 8'(LANES)};
+    localparam logic [31:0] ID_VALUE = {16'h4E44, 8'h02, 8'(LANES)};
 
     // Word addresses (byte address bits 11 to 2)
     localparam logic [9:0] ADDR_ID         = 10'h000;
@@ -236,8 +237,18 @@
     logic [3:0]  sticky;
     logic [3:0]  sticky_set;
     logic [8:0]  fifo_peak;
+    logic        start_asked;
+    logic        start_held;
 
     assign write = state == ACCESS && access_wr && !access_addr[9];
+    assign start_asked = (write && access_addr == ADDR_CMD && access_wdata[0] && !busy) || start_held;
+
+    // A register write in the cycle in which a held START would act holds it
+    // one cycle more, so that START acts with the written values and a
+    // PRINT_LEN of 0 cancels it.
+    logic release_write;
+
+    assign release_write = start_held && write;
 
     // A delay of 15 is stored as 14
     for (genvar r = 0; r < 4; r++) begin : g_delay
@@ -276,10 +287,18 @@
             start <= 1'b0;
             line_time_clear <= 1'b0;
         end else begin
-            start <= write && access_addr == ADDR_CMD && access_wdata[0] && !busy && print_len != 16'd0;
+            start <= start_asked && !draining && !release_write && print_len != 16'd0;
             line_time_clear <= write && access_addr == ADDR_LINE_TIME;
         end
 
+    // START during a drain is held until the drain ends, and a PRINT_LEN of
+    // 0 written meanwhile cancels it
+    always_ff @(posedge clk or negedge rst_n)
+        if (!rst_n)
+            start_held <= 1'b0;
+        else
+            start_held <= start_asked && (draining || release_write) && print_len != 16'd0;
+
     // Sticky status bits 8 to 11. An event in the cycle of a write of 1 wins.
     assign sticky_set = {flag_ack && flag_timeout, late_line, strobe_dropped, strobe_waited};
 
@@ -299,6 +318,12 @@
         else if (fifo_level > fifo_peak)
             fifo_peak <= fifo_level;
 
+    // BUSY also covers a held START and its start pulse, so that a STATUS
+    // read never shows an accepted START as idle.
+    logic status_busy;
+
+    assign status_busy = busy || start || start_held;
+
     // Read multiplexer
     always_comb begin
         read_value = 32'd0;
@@ -310,7 +335,7 @@
                 ADDR_LINE_PITCH: read_value = {16'd0, line_pitch};
                 ADDR_DELAYS:     read_value = {16'd0, delays};
                 ADDR_LEVELS:     read_value = levels;
-                ADDR_STATUS:     read_value = {20'd0, sticky, 6'd0, line_active, busy};
+                ADDR_STATUS:     read_value = {20'd0, sticky, 5'd0, draining, line_active, status_busy};
                 ADDR_LINE_COUNT: read_value = {16'd0, line_count};
                 ADDR_DROP_COUNT: read_value = {16'd0, drop_count};
                 ADDR_LATE_COUNT: read_value = {16'd0, late_count};
--- a/rtl/nde_top.sv
+++ b/rtl/nde_top.sv
@@ -101,6 +101,7 @@
 
     logic            busy;
     logic            line_active;
+    logic            draining;
     logic [15:0]     print_lines;
     logic [16:0]     line_next;
     logic [15:0]     slot_handover;
@@ -189,6 +190,7 @@
         .line_time_clear (line_time_clear),
         .busy            (busy),
         .line_active     (line_active),
+        .draining        (draining),
         .enc_period      (enc_period),
         .line_count      (line_count),
         .drop_count      (drop_count),
@@ -270,7 +272,8 @@
         .rast_addr     (rast_addr),
         .rast_data     (rast_data),
         .rast_taken    (rast_taken),
-        .slot_complete (slot_complete)
+        .slot_complete (slot_complete),
+        .draining      (draining)
     );
 
     nde_linebuf u_linebuf (
