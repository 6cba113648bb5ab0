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
+    longint         drain_hold_until  = 0;
+
     // head side
     int             head_mode         = HEAD_STEADY;
     longint         head_cycle        = 0;
@@ -118,6 +130,7 @@
     longint         last_req          = 0;
     longint         last_ack          = 0;
     longint         last_write_ack    = 0;
+    longint         last_write_req    = 0;
     longint         print_start_ack   = NEVER;
 
     typedef struct {
@@ -178,7 +191,15 @@
 
       out_valid = 0;
       out_data  = {junk.next(), junk.next()};
-      if (raster_on && raster_line < raster_count && c >= raster_hold_until) begin
+      if (drain_left()) begin
+        if ((drain_line == drain_stop_line && drain_word == drain_stop_word) ||
+            c < drain_hold_until) begin
+          raster_stopped = 1;
+        end else begin
+          out_valid = 1;
+          out_data  = drain_pool[drain_line].word(drain_word);
+        end
+      end else if (raster_on && raster_line < raster_count && c >= raster_hold_until) begin
         if (raster_line == raster_stop_line && raster_word == raster_stop_word) begin
           raster_stopped   = 1;
           raster_line_held = 1;
@@ -210,6 +231,8 @@
         raster_line     = 0;
         raster_word     = 0;
         raster_stop_line = -1;
+        drain_armed     = 0;
+        drain_open      = 0;
       end
 
       if (enc_tick)
@@ -228,6 +251,8 @@
       else if (raster_ready === 1'b1) begin
         if (c <= core_reset_last + 1)
           fail("raster_ready high during a core reset");
+        else if (drain_left())
+          ;
         else if (!print_may_run)
           fail("raster_ready high while no print is running");
         else if (sb.finished && c > sb.last_word + WRITE_BACK + 2)
@@ -241,7 +266,13 @@
         fail("raster_ready unknown");
       end
 
-      if (raster_valid && raster_ready === 1'b1 && rst_n) begin
+      if (raster_valid && raster_ready === 1'b1 && rst_n && drain_left()) begin
+        drain_word++;
+        if (drain_word == LINE_WORDS) begin
+          drain_word = 0;
+          drain_line++;
+        end
+      end else if (raster_valid && raster_ready === 1'b1 && rst_n) begin
         sb.raster_word(raster_line, raster_word, c);
         if (raster_word == 0)
           raster_line_first = c;
@@ -258,8 +289,53 @@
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
+          drain_hold_until = 0;
+          drain_open      = 1;
+        end
+      end
+    endfunction
+
+    function bit drain_left();
+      return drain_open && drain_line < drain_count;
     endfunction
 
+    task drain_resume();
+      drain_stop_line = -1;
+    endtask
+
+    task drain_stop_at(int line, int word);
+      drain_stop_line = line;
+      drain_stop_word = word;
+    endtask
+
+    // the drain's last word taken at the edge of a given cycle
+    task drain_last_at(longint cycle);
+      drain_hold_until = cycle;
+      drain_stop_line  = -1;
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
@@ -556,6 +632,7 @@
       nde_event    ev;
 
       reg_transfer(1, addr, data, rdata, req_cycle, ack_cycle, acked, ev);
+      last_write_req = req_cycle;
       last_write_ack = ack_cycle;
       void_access = nde_registers::is_flags(addr) && (ack_cycle - req_cycle >= FLAG_WAIT);
       if (ev != null)
@@ -618,7 +695,7 @@
       end
       if (addr[11:2] == ADDR_STATUS[11:2]) begin
         status_reads.push_back('{req_cycle, ack_cycle, data});
-        if (data & ~32'h0000_0F03)
+        if (data & ~32'h0000_0F07)
           fail($sformatf("STATUS unused bits set: %08h", data));
       end
     endtask
@@ -782,6 +859,7 @@
 
       wait_tick_gap(200);
       print_may_run = 1;
+      drain_armed   = 1;
       status_reads.delete();
       flag_accesses.delete();
       sb.start(length, raster_pool, now);
@@ -837,6 +915,11 @@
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
 
@@ -2201,6 +2284,282 @@
       encoder_stop();
     endtask
 
+    // =========================================================================
+    // Drain of the lines that an ended print left
+    // =========================================================================
+
+    // number P + 13 dropped while P + 12 waits
+    task drop_last_number(int period);
+      int last = sb.length + HISTORY - 1;
+      wait_head_words(last - 2, 100, 40 * period);
+      head_stall(5 * period / 2);
+    endtask
+
+    // strobes 2 to P + 13 dropped behind a head stall in line 0
+    task drop_after_first(int period);
+      wait_head_words(0, 100, 10 * period);
+      head_stall(19 * period);
+    endtask
+
+    task expect_drain_status(bit busy, bit drain, string when);
+      logic [31:0] data;
+      read_reg(ADDR_STATUS, data);
+      if (data[STATUS_BUSY] != busy || data[STATUS_DRAIN] != drain || data[STATUS_ACTIVE])
+        fail($sformatf("STATUS %08h %s, expected BUSY %0d and DRAIN %0d", data, when, busy,
+                       drain));
+    endtask
+
+    // A print ends with its last strobe dropped while the image pipeline is
+    // three lines behind. The engine must take those lines before the next
+    // START, so that the next print begins with its own lines.
+    task run_drain_next();
+      int period = stretch * 1217;
+      int length = 4;
+
+      encoder_start(period);
+      program_print(32'h3210, random_levels(), 32'h3, length, 32'h0100);
+      fill_pool(length);
+      begin_print();
+      raster_stop_at(1, 0);
+      drop_last_number(period);
+      wait_print_end(1);
+      if (!drain_left() || drain_line != 1 || drain_word != 0)
+        fail($sformatf("print ended with the raster at word %0d of line %0d", raster_word,
+                       raster_line));
+      expect_drain_status(0, 1, "with three lines left");
+
+      drain_resume();
+      wait_drain(4 * LINE_WORDS + 64);
+      wait_cycles(4);
+      expect_drain_status(0, 0, "after the drain");
+
+      write_reg(ADDR_LINE_TIME, 0);
+      fill_pool(length);
+      begin_print();
+      wait_print_end();
+      encoder_stop();
+    endtask
+
+    // Sixteen numbers dropped at the end leave line 3 untaken, and the
+    // pipeline pauses in it. PRINT_LEN written during the drain leaves the
+    // drain as it is, and a START during it waits for its end.
+    task run_drain_start();
+      int          period = stretch * 1217;
+      logic [31:0] starts;
+      logic [31:0] data;
+
+      encoder_start(period);
+      program_print(32'hC840, random_levels(), 32'h3, 4, 32'h0100);
+      fill_pool(4);
+      begin_print();
+      raster_stop_at(3, 100);
+      drop_after_first(period);
+      wait_print_end(1);
+      encoder_stop();
+      read_reg(ADDR_LINE_COUNT, starts);
+      if (!drain_left() || drain_line != 3)
+        fail($sformatf("print ended with %0d lines taken, expected 3", raster_line));
+
+      write_reg(ADDR_PRINT_LEN, 2);
+      write_reg(ADDR_LINE_TIME, 0);
+      expect_drain_status(0, 1, "in the drain");
+      fill_pool(2);
+      begin_print();
+      expect_drain_status(1, 1, "with START held");
+      expect_reg(ADDR_LINE_COUNT, starts);
+      wait_cycles(600);
+      if (drain_word != 100)
+        fail($sformatf("drain moved to word %0d while the pipeline paused", drain_word));
+
+      drain_resume();
+      wait_drain(LINE_WORDS + 64);
+      wait_cycles(4);
+      expect_drain_status(1, 0, "after the drain");
+      expect_reg(ADDR_LINE_COUNT, 0);
+      encoder_start(period, 200);
+      wait_print_end();
+      encoder_stop();
+    endtask
+
+    // A print of one line ends while the pipeline pauses in it. A START in
+    // the drain is cancelled by PRINT_LEN 0, and the next START after the
+    // drain starts at once.
+    task run_drain_one();
+      int          period = stretch * 1217;
+      logic [31:0] starts;
+
+      encoder_start(period);
+      program_print(32'h3210, random_levels(), 32'h3, 1, 32'h0100);
+      fill_pool(1);
+      begin_print();
+      raster_stop_at(0, 100);
+      drop_last_number(period);
+      wait_print_end(1);
+      encoder_stop();
+      read_reg(ADDR_LINE_COUNT, starts);
+      if (!drain_left() || drain_word != 100)
+        fail($sformatf("print of one line ended at word %0d of line %0d", raster_word,
+                       raster_line));
+
+      write_reg(ADDR_CMD, 1);
+      expect_drain_status(1, 1, "with START held");
+      write_reg(ADDR_PRINT_LEN, 0);
+      expect_drain_status(0, 1, "with START cancelled");
+      drain_resume();
+      wait_drain(LINE_WORDS + 64);
+      wait_cycles(40);
+      expect_drain_status(0, 0, "after the drain");
+      expect_reg(ADDR_LINE_COUNT, starts);
+
+      write_reg(ADDR_LINE_TIME, 0);
+      encoder_start(period);
+      program_print(32'h3210, random_levels(), 32'h3, 3, 32'h0100);
+      fill_pool(3);
+      begin_print();
+      wait_print_end();
+      encoder_stop();
+    endtask
+
+    // A core reset in the drain ends it, with a STATUS read pending through
+    // the reset and served in the first cycle after the clear
+    task run_drain_reset();
+      int          period = stretch * 1217;
+      longint      last_low;
+      logic [31:0] data;
+
+      encoder_start(period);
+      program_print(32'hC840, random_levels(), 32'h3, 4, 32'h0100);
+      fill_pool(4);
+      begin_print();
+      raster_stop_at(3, 100);
+      drop_after_first(period);
+      wait_print_end(1);
+      encoder_stop();
+      expect_drain_status(0, 1, "in the drain");
+
+      fork
+        core_reset_pulse(24, last_low);
+        begin
+          repeat (8) @(core_edge);
+          read_reg(ADDR_STATUS, data);
+          if (data[2:0] != 0)
+            fail($sformatf("STATUS %08h in the first access after a core reset", data));
+          if (last_ack < last_low + 2 + 512)
+            fail("STATUS read answered inside the clear");
+        end
+      join
+      wait_cycles(600);
+      expect_drain_status(0, 0, "after a core reset");
+
+      encoder_start(period);
+      program_print(32'h3210, random_levels(), 32'h3, 2, 32'h0100);
+      fill_pool(2);
+      begin_print();
+      wait_print_end();
+      encoder_stop();
+    endtask
+
+    task clock_periods(output real core_period, output real reg_period);
+      real    since     = core_edge_ns;
+      real    since_reg = reg_edge_ns;
+      longint edges     = now;
+      longint reg_edges = reg_now;
+      wait_cycles(400);
+      core_period = (core_edge_ns - since) / real'(now - edges);
+      reg_period  = (reg_edge_ns - since_reg) / real'(reg_now - reg_edges);
+    endtask
+
+    // A print of one line ends in the drain, held at the last word of line 0
+    task drain_to_last_word(int period);
+      encoder_start(period);
+      program_print(32'h3210, random_levels(), 32'h3, 1, 32'h0100);
+      fill_pool(1);
+      begin_print();
+      raster_stop_at(0, 100);
+      drop_last_number(period);
+      wait_print_end(1);
+      encoder_stop();
+      if (!drain_left())
+        fail($sformatf("print of one line ended at word %0d of line %0d", raster_word,
+                       raster_line));
+      drain_stop_at(0, LINE_WORDS - 1);
+      wait_cycles(LINE_WORDS);
+      if (drain_word != LINE_WORDS - 1)
+        fail($sformatf("drain at word %0d, expected the last", drain_word));
+    endtask
+
+    // A START held in the drain turns into the start pulse in the cycle after
+    // the one after the last drained word. A STATUS read whose access falls
+    // in that cycle must still show BUSY.
+    task run_drain_pulse();
+      int          period = stretch * 1217;
+      real         core_period, reg_period;
+      longint      capture;
+      logic [31:0] data;
+
+      drain_to_last_word(period);
+      clock_periods(core_period, reg_period);
+      write_reg(ADDR_LINE_TIME, 0);
+      fill_pool(1);
+      begin_print();
+      expect_drain_status(1, 1, "with START held");
+
+      // the read's access is in the fourth cycle after the capture
+      wait_capture_edge(core_period, reg_period, capture);
+      drain_last_at(capture + 2);
+      read_reg(ADDR_STATUS, data);
+      if (last_req != capture)
+        fail($sformatf("STATUS read captured at %0d, expected %0d", last_req, capture));
+      if (drain_left())
+        fail("last drained word not taken");
+      if (!data[STATUS_BUSY] || data[STATUS_DRAIN])
+        fail($sformatf("STATUS %08h in the start pulse of a held START", data));
+
+      encoder_start(period, 200);
+      wait_print_end();
+      encoder_stop();
+    endtask
+
+    // PRINT_LEN 0 written in the cycle after the last drained word meets the
+    // held START as it acts. The START must be cancelled, and no print of
+    // zero lines may run.
+    task run_drain_cancel();
+      int          period = stretch * 1217;
+      real         core_period, reg_period;
+      longint      capture;
+      longint      last_low;
+      logic [31:0] data;
+
+      drain_to_last_word(period);
+      clock_periods(core_period, reg_period);
+      write_reg(ADDR_CMD, 1);
+      expect_drain_status(1, 1, "with START held");
+
+      wait_capture_edge(core_period, reg_period, capture);
+      drain_last_at(capture + 3);
+      write_reg(ADDR_PRINT_LEN, 0);
+      if (last_write_req != capture)
+        fail($sformatf("PRINT_LEN write captured at %0d, expected %0d", last_write_req,
+                       capture));
+      if (drain_left())
+        fail("last drained word not taken");
+      wait_cycles(40);
+      read_reg(ADDR_STATUS, data);
+      if (data[2:0] != 0) begin
+        fail($sformatf("STATUS %08h after PRINT_LEN 0 met the held START", data));
+        core_reset_pulse(24, last_low);
+        wait_cycles(600);
+      end
+
+      write_reg(ADDR_LINE_TIME, 0);
+      encoder_start(period);
+      program_print(32'h3210, random_levels(), 32'h3, 2, 32'h0100);
+      fill_pool(2);
+      begin_print();
+      wait_print_end();
+      encoder_stop();
+    endtask
+
     task check_timeout(longint req_cycle, longint ack_cycle, string what);
       longint taken = ack_cycle - req_cycle;
       if (taken < FLAG_WAIT || taken > FLAG_WAIT + 120)
@@ -2276,6 +2635,12 @@
         "head_stall":  run_head_stall();
         "drop_strobe": run_drop_strobe();
         "raster_end":  run_raster_end();
+        "drain_next":  run_drain_next();
+        "drain_start": run_drain_start();
+        "drain_one":   run_drain_one();
+        "drain_reset": run_drain_reset();
+        "drain_pulse": run_drain_pulse();
+        "drain_cancel": run_drain_cancel();
         default:       fail($sformatf("no run named %s", name));
       endcase
     endtask
@@ -2293,7 +2658,8 @@
 
       read_reg(ADDR_ID, id, 0, 0);
       lanes = int'(id[7:0]);
-      if (id[31:8] != ID_UPPER[31:8] || (lanes != 4 && lanes != 2)) begin
+      // the version field is left to the regs run
+      if (id[31:16] != ID_UPPER[31:16] || (lanes != 4 && lanes != 2)) begin
         fail($sformatf("ID %08h", id));
         lanes = 4;
       end
