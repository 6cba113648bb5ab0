--- a/model/nde_model.sv
+++ b/model/nde_model.sv
@@ -37,13 +37,14 @@
   localparam logic [11:0] ADDR_FIFO_PEAK  = 12'h038;
   localparam logic [11:0] ADDR_FLAGS      = 12'h800;
 
-  localparam logic [31:0] ID_UPPER        = 32'h4E44_0100;
+  localparam logic [31:0] ID_UPPER        = 32'h4E44_0200;
   localparam logic [31:0] CTRL_RESET      = 32'h0000_0003;
   localparam logic [31:0] PITCH_RESET     = 32'h0000_0100;
   localparam logic [31:0] LEVELS_RESET    = 32'hFFAA_5500;
 
   localparam int STATUS_BUSY    = 0;
   localparam int STATUS_ACTIVE  = 1;
+  localparam int STATUS_DRAIN   = 2;
   localparam int STATUS_WAITED  = 8;
   localparam int STATUS_DROPPED = 9;
   localparam int STATUS_LATE    = 10;
@@ -493,8 +494,11 @@
         late_count++;
     endfunction
 
+    // after the end, the lines that the print left are still taken
     function bit raster_allowed(int line);
-      return running && line < length && line <= current + 1;
+      if (!running)
+        return line < length;
+      return line < length && line <= current + 1;
     endfunction
 
     // an older line has lost its slot and is not marked
@@ -936,6 +940,8 @@
     print.line_end();
     failures += expect_value("ended", int'(print.running), 0);
     failures += expect_value("all numbers", print.line_count + print.drop_count, 17);
+    failures += expect_value("drained", int'(print.raster_allowed(2)), 1);
+    failures += expect_value("no line past P", int'(print.raster_allowed(3)), 0);
     return failures;
   endfunction
 
