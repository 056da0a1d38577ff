diff --git a/rtl/fct_block_decode.sv b/rtl/fct_block_decode.sv
index 9458279..a16313b 100644
--- a/rtl/fct_block_decode.sv
+++ b/rtl/fct_block_decode.sv
@@ -304,13 +304,28 @@ module fct_block_decode
   logic [1:0]       insert_lane;
   logic             decide;
 
+  logic [4:0]       insert_spacing;
+
+  // Insertions stay a codeword of delivered blocks apart. Two in a row, at
+  // the end of one codeword and the start of the next, give the mapper
+  // more blocks on consecutive edges than its queue holds.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      insert_spacing <= 5'd0;
+    end else if (fill_inserted) begin
+      insert_spacing <= 5'(BLOCKS_PER_CW);
+    end else if (word_valid & (insert_spacing != 5'd0)) begin
+      insert_spacing <= insert_spacing - 5'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       above_high <= 1'b0;
       below_low  <= 1'b0;
     end else begin
       above_high <= store_fill > {1'b0, cfg_store_high};
-      below_low  <= store_fill < {1'b0, cfg_store_low};
+      below_low  <= (store_fill < {1'b0, cfg_store_low}) & !fill_inserted & (insert_spacing == 5'd0);
     end
   end
 
