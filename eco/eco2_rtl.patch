--- a/rtl/prx_apb_regs.sv
+++ b/rtl/prx_apb_regs.sv
@@ -64,6 +64,7 @@
   logic address_known;
   logic issue_request;
   logic issue;
+  logic reissue;
   logic refuse;
   logic busy;
   logic acknowledge_seen;
@@ -143,7 +144,7 @@
         read_data = {16'h5052, 8'd0, 8'(LANES)};
       end
       ADDR_STATUS: begin
-        read_data = {26'd0, bist_done_sync && bist_map_copy != '0, bist_done_sync, 1'b0, error, core_reset_held_seen, busy};
+        read_data = {26'd0, bist_done_seen && bist_map_copy != '0, bist_done_seen, 1'b0, error, core_reset_held_seen, busy};
       end
       ADDR_BIST_MAP: begin
         read_data = 32'(bist_map_copy);
@@ -259,10 +260,16 @@
   // HANDSHAKE
   // The request toggle is never reset directly. It is cleared only while the
   // core shows that it is ignoring requests, so a reset cannot look like one.
+  // A core reset that clears the toggle under a command leaves busy set, and
+  // the held copy is offered again once the core has left reset. Only then
+  // are both toggles equal with no acknowledge arriving while busy.
+  assign reissue = busy && request_toggle == acknowledge_sync && acknowledge_sync == acknowledge_seen
+                && !link_reset && !core_reset_held_sync && !core_reset_held_seen;
+
   always_ff @(posedge clk) begin
     if (core_reset_held_sync || core_reset_held_seen || (apb_reset_held && apb_reset_held_seen_sync)) begin
       request_toggle <= 1'b0;
-    end else if (issue) begin
+    end else if (issue || reissue) begin
       request_toggle <= !request_toggle;
     end
   end
@@ -276,7 +283,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (link_reset || core_reset_held_sync || core_reset_held_seen) begin
+    if (link_reset) begin
       busy <= 1'b0;
     end else if (issue) begin
       busy <= 1'b1;
--- a/rtl/prx_reset_sync.sv
+++ b/rtl/prx_reset_sync.sv
@@ -46,6 +46,9 @@
     .Y(bypass)
   );
 
-  assign rst = bypass | (rst_q && !test_mode);
+  // The reset acts from the edge at which the synchronizer first shows the
+  // pin low, one cycle ahead of the stretch, so that no transfer is taken
+  // in that cycle and then cleared.
+  assign rst = bypass | ((rst_q || !reset_n_sync) && !test_mode);
 
 endmodule
