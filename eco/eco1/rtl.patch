--- a/rtl/fmb_site.v
+++ b/rtl/fmb_site.v
@@ -581,17 +581,31 @@
   wire [63:0] bist_word = {64{bist_data}};
   wire [63:0] bist_mask = {64{1'b1}};
 
+  // No bank operates in test mode, on either port, and the port select holds
+  // still. Banks 0 to 2 keep their enables, which lie on the one-cycle update
+  // path, and lose their strobes; bank 3 loses its enable.
+  wire bank_live         = ~test_mode;
+  wire bank0_write_live  = bank0_write & bank_live;
+  wire bank0_read_live   = bank0_read & bank_live;
+  wire bank1_write_live  = bank1_write & bank_live;
+  wire bank1_read_live   = bank1_read & bank_live;
+  wire bank2_write_live  = bank2_write & bank_live;
+  wire bank2_read_live   = bank2_read & bank_live;
+  wire bank3_enable_live = bank3_enable & bank_live;
+  wire bist_enable_live  = bist_enable & bank_live;
+  wire bist_access_live  = bist_access & bank_live;
+
   fmb_sram u_bank0 (
     .clk       (clk),
     .men       (bank0_enable),
-    .wen       (bank0_write),
-    .ren       (bank0_read),
+    .wen       (bank0_write_live),
+    .ren       (bank0_read_live),
     .addr      (bank0_address),
     .din       (bank0_data),
     .bm        (bank0_mask),
     .dout      (bank0_read_data),
-    .bist_en   (bist_enable),
-    .bist_men  (bist_access),
+    .bist_en   (bist_enable_live),
+    .bist_men  (bist_access_live),
     .bist_wen  (bist_write),
     .bist_ren  (bist_read),
     .bist_addr (bist_address),
@@ -602,14 +616,14 @@
   fmb_sram u_bank1 (
     .clk       (clk),
     .men       (bank1_enable),
-    .wen       (bank1_write),
-    .ren       (bank1_read),
+    .wen       (bank1_write_live),
+    .ren       (bank1_read_live),
     .addr      (bank1_address),
     .din       (bank1_data),
     .bm        (bank1_mask),
     .dout      (bank1_read_data),
-    .bist_en   (bist_enable),
-    .bist_men  (bist_access),
+    .bist_en   (bist_enable_live),
+    .bist_men  (bist_access_live),
     .bist_wen  (bist_write),
     .bist_ren  (bist_read),
     .bist_addr (bist_address),
@@ -620,14 +634,14 @@
   fmb_sram u_bank2 (
     .clk       (clk),
     .men       (bank2_enable),
-    .wen       (bank2_write),
-    .ren       (bank2_read),
+    .wen       (bank2_write_live),
+    .ren       (bank2_read_live),
     .addr      (bank2_address),
     .din       (bank2_data),
     .bm        (bank2_mask),
     .dout      (bank2_read_data),
-    .bist_en   (bist_enable),
-    .bist_men  (bist_access),
+    .bist_en   (bist_enable_live),
+    .bist_men  (bist_access_live),
     .bist_wen  (bist_write),
     .bist_ren  (bist_read),
     .bist_addr (bist_address),
@@ -637,15 +651,15 @@
 
   fmb_sram u_bank3 (
     .clk       (clk),
-    .men       (bank3_enable),
+    .men       (bank3_enable_live),
     .wen       (bank3_write),
     .ren       (bank3_read),
     .addr      (bank3_address),
     .din       (bank3_data),
     .bm        (bank3_mask),
     .dout      (bank3_read_data),
-    .bist_en   (bist_enable),
-    .bist_men  (bist_access),
+    .bist_en   (bist_enable_live),
+    .bist_men  (bist_access_live),
     .bist_wen  (bist_write),
     .bist_ren  (bist_read),
     .bist_addr (bist_address),
@@ -715,6 +729,7 @@
   mbist u_mbist (
     .clk          (mbist_clock),
     .rst_n        (rst_n),
+    .test_mode    (test_mode),
     .start        (bist_start),
     .active       (mbist_active),
     .finished     (bist_finished),
--- a/rtl/mbist.v
+++ b/rtl/mbist.v
@@ -5,6 +5,7 @@
 module mbist (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        test_mode,
 
   input  wire        start,
   output wire        active,
@@ -160,7 +161,7 @@
 
   // Checks
   // Outside a run the engine's gate is closed, apart from the first edge
-  // after a reset (section 9.3 of the specification).
-  clock_only_in_run : assert property (@(posedge clk) disable iff (!rst_n) ~$past(rst_n) | start | (state != IDLE));
+  // after a reset (section 9.3 of the specification). test_mode opens it.
+  clock_only_in_run : assert property (@(posedge clk) disable iff (!rst_n | test_mode) ~$past(rst_n) | start | (state != IDLE));
 
 endmodule
