--- a/tb/kookaburra_tb.sv
+++ b/tb/kookaburra_tb.sv
@@ -40,7 +40,7 @@
   localparam int SORT_PASSES = 8;
   localparam int TREE_PASS = SORT_PASSES + 1;
   localparam int TABLE_SECTORS = 16;
-  localparam logic [31:0] ID_VALUE = 32'h4B42_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4B42_0002;
   localparam real PCLK_PERIOD = 5.0;
 
   // power windows, in core cycles
@@ -1452,7 +1452,7 @@
       sectors.push_back('0);
       pass_sector_count[pass]++;
     end
-    if (k <= SORT_PASSES - 1) begin
+    if (k <= SORT_PASSES) begin
       for (int c = 0; c < TABLE_SECTORS; c++) begin
         if (c % count == p) begin
           for (int m = 0; m < 4; m++) begin
@@ -1621,7 +1621,7 @@
     write_descriptor(REG_IRQ_ENABLE, 32'h0);
     pass_control(sort_pass, 1'b0, 1'b1);
 
-    // last sort pass zeroes nothing, tree of an empty block has no root
+    // last sort pass zeroes its share of table 1, tree of an empty block has no root
     run_pass(last_pass);
     write_descriptor(REG_CHUNK, 32'd2);
     run_pass(tree_pass);
