--- a/tb/nde_bench.sv
+++ b/tb/nde_bench.sv
@@ -84,6 +84,18 @@
     longint         raster_line_first = 0;
     int             raster_longest    = 0;
 
+    // lines that an ended print left, which the pipeline sends before the
+    // next print's own
+    nde_raster_line drain_pool[$];
+    bit             drain_armed       = 0;
+    bit             drain_open        = 0;
+    int             drain_count       = 0;
+    int             drain_line        = 0;
+    int             drain_word        = 0;
+    int             drain_stop_line   = -1;
+    int             drain_stop_word   = 0;
+    longint         drain_end         = 0;
+
     // head side
     int             head_mode         = HEAD_STEADY;
     longint         head_cycle        = 0;
@@ -178,7 +190,14 @@
 
       out_valid = 0;
       out_data  = {junk.next(), junk.next()};
-      if (raster_on && raster_line < raster_count && c >= raster_hold_until) begin
+      if (drain_left()) begin
+        if (drain_line == drain_stop_line && drain_word == drain_stop_word) begin
+          raster_stopped = 1;
+        end else begin
+          out_valid = 1;
+          out_data  = drain_pool[drain_line].word(drain_word);
+        end
+      end else if (raster_on && raster_line < raster_count && c >= raster_hold_until) begin
         if (raster_line == raster_stop_line && raster_word == raster_stop_word) begin
           raster_stopped   = 1;
           raster_line_held = 1;
@@ -210,6 +229,8 @@
         raster_line     = 0;
         raster_word     = 0;
         raster_stop_line = -1;
+        drain_armed     = 0;
+        drain_open      = 0;
       end
 
       if (enc_tick)
@@ -228,6 +249,8 @@
       else if (raster_ready === 1'b1) begin
         if (c <= core_reset_last + 1)
           fail("raster_ready high during a core reset");
+        else if (drain_left())
+          ;
         else if (!print_may_run)
           fail("raster_ready high while no print is running");
         else if (sb.finished && c > sb.last_word + WRITE_BACK + 2)
@@ -241,7 +264,15 @@
         fail("raster_ready unknown");
       end
 
-      if (raster_valid && raster_ready === 1'b1 && rst_n) begin
+      if (raster_valid && raster_ready === 1'b1 && rst_n && drain_left()) begin
+        drain_word++;
+        if (drain_word == LINE_WORDS) begin
+          drain_word = 0;
+          drain_line++;
+          if (drain_line == drain_count)
+            drain_end = c;
+        end
+      end else if (raster_valid && raster_ready === 1'b1 && rst_n) begin
         sb.raster_word(raster_line, raster_word, c);
         if (raster_word == 0)
           raster_line_first = c;
@@ -258,8 +289,42 @@
           raster_word++;
         end
       end
+
+      // Once the scoreboard has seen the print's last line, the lines that
+      // the raster has not taken are the drain's. The words taken between
+      // the end and that sight still count for the print.
+      if (drain_armed && sb.finished) begin
+        drain_armed = 0;
+        if (raster_line < sb.length && raster_line < raster_pool.size()) begin
+          drain_pool      = raster_pool;
+          drain_count     = sb.length;
+          drain_line      = raster_line;
+          drain_word      = raster_word;
+          drain_stop_line = raster_stop_line;
+          drain_stop_word = raster_stop_word;
+          drain_end       = NEVER;
+          drain_open      = 1;
+        end
+      end
     endfunction
 
+    function bit drain_left();
+      return drain_open && drain_line < drain_count;
+    endfunction
+
+    task drain_resume();
+      drain_stop_line = -1;
+    endtask
+
+    task wait_drain(int limit = 4000);
+      longint deadline = now + limit;
+      while (drain_left() && now < deadline)
+        @(core_edge);
+      if (drain_left())
+        fail($sformatf("drain stopped at word %0d of line %0d of %0d", drain_word, drain_line,
+                       drain_count));
+    endtask
+
     task encoder_start(int period, int first = 20);
       tick_period = period;
       tick_next   = now + first;
@@ -618,7 +683,7 @@
       end
       if (addr[11:2] == ADDR_STATUS[11:2]) begin
         status_reads.push_back('{req_cycle, ack_cycle, data});
-        if (data & ~32'h0000_0F03)
+        if (data & ~32'h0000_0F07)
           fail($sformatf("STATUS unused bits set: %08h", data));
       end
     endtask
@@ -782,6 +847,7 @@
 
       wait_tick_gap(200);
       print_may_run = 1;
+      drain_armed   = 1;
       status_reads.delete();
       flag_accesses.delete();
       sb.start(length, raster_pool, now);
@@ -837,6 +903,11 @@
       read_reg(ADDR_STATUS, data);
       if (data[STATUS_BUSY] || data[STATUS_ACTIVE])
         fail($sformatf("STATUS %08h after the print's last line", data));
+      if (data[STATUS_DRAIN] && !drain_open)
+        fail($sformatf("STATUS %08h shows a drain with every line taken", data));
+      if (!data[STATUS_DRAIN] && drain_left())
+        fail($sformatf("STATUS %08h shows no drain with line %0d of %0d left", data, drain_line,
+                       drain_count));
       print_may_run = 0;
       raster_on     = 0;
 
