--- a/rtl/prx_lane_tag.sv
+++ b/rtl/prx_lane_tag.sv
@@ -114,9 +114,10 @@
 
   // SRAM ACCESSES
   // The update goes to the bank that is not read, and to bank A when nothing is read.
+  // Updates of words and commands taken before BIST are still written while BIST drains.
   logic write;
   logic write_bank;
-  assign write = write_valid & ~bist_active & ~rst;
+  assign write = write_valid & ~rst;
   assign write_bank = read & ~live_bank;
 
   always_comb begin
@@ -137,7 +138,7 @@
       assert (!b_access || ((in_valid || slot_valid) && live_bank && b_addr == path)
                         || (write_valid && b_write && b_addr == write_path));
       assert (!(a_write || b_write) || write_valid);
-      assert (!(a_access || b_access) || !bist_active);
+      assert (!bist_active || !(a_access || b_access) || (write && !read));
     end
   end
 
