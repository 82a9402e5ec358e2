--- a/rtl/prx_lane.sv
+++ b/rtl/prx_lane.sv
@@ -124,11 +124,15 @@
   logic rd_enabled;
   logic slot_valid;
 
+  // TAG is held in reset while the chains shift, so it starts no bank access then.
+  logic tag_rst;
+  assign tag_rst = rst_unit[1] | test_scan_en;
+
   prx_lane_tag u_tag (
     .clk_free(clk_free),
     .clk_lane(clk_lane),
     .clock_on(clock_on),
-    .rst(rst_unit[1]),
+    .rst(tag_rst),
     .rst_table(rst_unit[10:9]),
     .test_scan_en(test_scan_en),
     .in_valid(word_in_valid),
--- a/rtl/prx_lane_mem.sv
+++ b/rtl/prx_lane_mem.sv
@@ -60,11 +60,17 @@
   );
 
   // BIST MUX
-  assign bank_a_enable = bist_select ? bist_access : a_access;
-  assign bank_a_write = bist_select ? bist_write : a_write;
+  // The engine's access and write are held low while the chains shift, as TAG's are.
+  logic bist_bank_access;
+  logic bist_bank_write;
+  assign bist_bank_access = bist_access & ~test_scan_en;
+  assign bist_bank_write = bist_write & ~test_scan_en;
+
+  assign bank_a_enable = bist_select ? bist_bank_access : a_access;
+  assign bank_a_write = bist_select ? bist_bank_write : a_write;
   assign bank_a_addr = bist_select ? bist_addr : a_addr;
-  assign bank_b_enable = bist_select ? bist_access : b_access;
-  assign bank_b_write = bist_select ? bist_write : b_write;
+  assign bank_b_enable = bist_select ? bist_bank_access : b_access;
+  assign bank_b_write = bist_select ? bist_bank_write : b_write;
   assign bank_b_addr = bist_select ? bist_addr : b_addr;
   assign bank_write_data = bist_select ? {128{bist_data}} : write_data;
 
