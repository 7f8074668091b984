--- a/tb/kookaburra_tb.sv
+++ b/tb/kookaburra_tb.sv
@@ -40,7 +40,7 @@
   localparam int SORT_PASSES = 8;
   localparam int TREE_PASS = SORT_PASSES + 1;
   localparam int TABLE_SECTORS = 16;
-  localparam logic [31:0] ID_VALUE = 32'h4B42_0301;
+  localparam logic [31:0] ID_VALUE = 32'h4B42_0302;
   localparam real PCLK_PERIOD = 5.0;
 
   // power windows, in core cycles
@@ -199,6 +199,10 @@
   logic [63:0] memory[logic [43:0]];
   logic [63:0] memory_at_start[logic [43:0]];
 
+  // histogram tables, kept only where the core is the one partition
+  bit track_tables = 1'b0;
+  logic [31:0] table_word[logic [43:0]];
+
   // live pass
   bit pass_live = 1'b0;
   int pass_kind = 0;
@@ -208,6 +212,7 @@
   logic [43:0] key_base = '0;
   logic [43:0] out_base = '0;
   logic [43:0] node_base = '0;
+  logic [43:0] pass_table_base = '0;
   longint key_count = 0;
 
   logic [63:0] store_expect[logic [43:0]];
@@ -256,6 +261,7 @@
   real window_to_time = -1.0;
   int latency_max = 0;
   int lane_last_sector[4] = '{4{-1}};
+  bit lane_key_stored[4] = '{4{1'b0}};
   int requests_seen = 0;
 
   // executed passes
@@ -361,6 +367,30 @@
     end
   endfunction
 
+  function automatic bit table_address(logic [43:0] address);
+    return address >= pass_table_base && address < pass_table_base + 44'(3 * 1024);
+  endfunction
+
+  function automatic void table_request(logic [3:0] op, logic [43:0] address, logic [63:0] data);
+    if (!table_address(address)) return;
+    if (op == OP_STORE64) begin
+      table_word[address] = data[31:0];
+      table_word[address + 44'h4] = data[63:32];
+    end
+    else if (op == OP_ADD32) begin
+      table_word[address] = (table_word.exists(address) ? table_word[address] : 32'h0) + data[31:0];
+    end
+  endfunction
+
+  function automatic logic [255:0] table_sector(int number, int c);
+    logic [43:0] address = descriptor_base(REG_TABLE_BASE) + 44'(1024 * number + 32 * c);
+    logic [255:0] sector = '0;
+    for (int q = 0; q < 8; q++) begin
+      if (table_word.exists(address + 44'(4 * q))) sector[32 * q +: 32] = table_word[address + 44'(4 * q)];
+    end
+    return sector;
+  endfunction
+
   function automatic void check_request(int lane, logic [111:0] request);
     logic [3:0] op = request[111:108];
     logic [43:0] address = request[107:64];
@@ -376,6 +406,7 @@
       return;
     end
     last_request_edge = cycle;
+    if (track_tables) table_request(op, address, data);
     case (op)
       OP_STORE64: begin
         if (capture_nodes && pass_kind == 2) begin
@@ -399,6 +430,10 @@
           end
           check_lane(lane, address, data);
         end
+        if (pass_kind == 1 && !table_address(address)) lane_key_stored[lane] = 1'b1;
+        else if (pass_kind == 1 && lane_key_stored[lane]) begin
+          mismatch($sformatf("pass %0d: zero store at %h on lane %0d after a key store on that lane", pass_number, address, lane));
+        end
       end
       OP_ADD32: begin
         if (address[1:0] != 2'b00 || data[63:32] != 32'h0) begin
@@ -845,6 +880,8 @@
     int k = pass_k[pass];
     logic [63:0] key;
     int expected_sectors;
+    logic [255:0] sector;
+    int differ;
 
     pass_number = k;
     pass_kind = (k == 0) ? 0 : (k <= SORT_PASSES) ? 1 : 2;
@@ -854,6 +891,7 @@
     key_base = descriptor_base(REG_KEY_BASE);
     out_base = (k % 2 == 1) ? descriptor_base(REG_ALT_BASE) : descriptor_base(REG_KEY_BASE);
     node_base = descriptor_base(REG_NODE_BASE);
+    pass_table_base = descriptor_base(REG_TABLE_BASE);
 
     expected_sectors = (pass_kind == 0) ? int'((block_length + 1) / 2)
                      : (pass_kind == 1) ? TABLE_SECTORS + int'((block_length + 3) / 4) : int'(block_length);
@@ -888,6 +926,25 @@
         default: mismatch($sformatf("case has an expected request with opcode %0h", item.op));
       endcase
     end
+    // The table sectors are streamed from what the core itself stored and added, so that a table
+    // left dirty by the previous build reaches the scatter as it would in memory.
+    if (pass_kind == 1 && track_tables) begin
+      if (((descriptor(REG_PART) >> 8) & 32'hF) != 32'd1) mismatch("the table image needs P = 1");
+      differ = 0;
+      for (int c = 0; c < TABLE_SECTORS; c++) begin
+        sector = table_sector(k % 3, c);
+        if (sector !== sectors[pass_sector_first[pass] + c]) begin
+          differ++;
+          if (differ <= 3) begin
+            mismatch($sformatf("build %0d pass %0d: table %0d sector %0d holds %h, the model gives %h", build_number, k,
+                               k % 3, c, sector, sectors[pass_sector_first[pass] + c]));
+          end
+        end
+        sectors[pass_sector_first[pass] + c] = sector;
+      end
+      if (differ > 3) mismatch($sformatf("build %0d pass %0d: %0d table sectors differ in all", build_number, k, differ));
+    end
+
     if (pass_kind == 1) begin
       for (int s = TABLE_SECTORS; s < pass_sector_count[pass]; s++) begin
         for (int slot = 0; slot < 4; slot++) begin
@@ -909,6 +966,7 @@
     first_ready_edge = -1;
     last_request_edge = -1;
     lane_last_sector = '{4{-1}};
+    lane_key_stored = '{4{1'b0}};
     first_key_cycle = -1;
     last_key_cycle = -1;
     window_from_time = -1.0;
@@ -1166,7 +1224,10 @@
     case (step.kind)
       "D": write_descriptor(step.address[11:0], step.data[31:0]);
       "C": memory[step.address] = step.data;
-      "B": build_number++;
+      "B": begin
+        build_number++;
+        if (build_number == 0) table_word.delete();
+      end
       default: ;
     endcase
   endtask
@@ -1475,7 +1536,7 @@
       sectors.push_back('0);
       pass_sector_count[pass]++;
     end
-    if (k <= SORT_PASSES - 1) begin
+    if (k <= SORT_PASSES) begin
       for (int c = 0; c < TABLE_SECTORS; c++) begin
         if (c % count == p) begin
           for (int m = 0; m < 4; m++) begin
@@ -1644,7 +1705,7 @@
     write_descriptor(REG_IRQ_ENABLE, 32'h0);
     pass_control(sort_pass, 1'b0, 1'b1);
 
-    // last sort pass zeroes nothing, tree of an empty block has no root
+    // last sort pass zeroes its share of table 1, tree of an empty block has no root
     run_pass(last_pass);
     write_descriptor(REG_CHUNK, 32'd2);
     run_pass(tree_pass);
@@ -2138,6 +2199,7 @@
     void'($value$plusargs("cases=%s", case_folder));
     verbose = $test$plusargs("verbose");
     register_checks = test_name == "apb" || test_name == "reset_apb" || test_name == "reset_apb_pending";
+    track_tables = test_name == "mixed";
     void'($value$plusargs("seed=%d", seed));
     random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
 
@@ -2219,9 +2281,15 @@
         run_case();
         run_tree_subnormal();
       end
-      "backpressure", "blocks", "mixed": begin
+      "backpressure", "blocks": begin
+        write_descriptor(REG_IRQ_ENABLE, 32'h7);
+        run_case();
+      end
+      "mixed": begin
         write_descriptor(REG_IRQ_ENABLE, 32'h7);
         run_case();
+        $display("build again, table 1 as the last build left it");
+        run_case();
       end
       default: mismatch($sformatf("unknown test '%s'", test_name));
     endcase
