--- a/rtl/kb_apb_registers.sv
+++ b/rtl/kb_apb_registers.sv
@@ -91,7 +91,7 @@
 
   // base-layer issue, and metal revision from tie cells
   localparam logic [7:0] ISSUE = 8'h03;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   logic [7:0] revision;
 
--- a/rtl/kb_histogram.sv
+++ b/rtl/kb_histogram.sv
@@ -537,7 +537,8 @@
       zero_remaining <= '0;
     end else if (pass_start || zeroing) begin
       if (pass_start) begin
-        zeroing <= counting_start;
+        // pass 8 counts nothing but zeroes its share of table 1 too
+        zeroing <= pass_kind != KIND_TREE;
         zero_sector <= SECTOR_BITS'(desc_p);
         zero_remaining <= 4'b1111;
       end else if (zero_left == 4'b0000) begin
