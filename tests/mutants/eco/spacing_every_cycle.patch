--- a/rtl/fct_block_decode.sv
+++ b/rtl/fct_block_decode.sv
@@ -315,7 +315,7 @@
     end else if (fill_inserted) begin
       insert_spacing <= 5'(BLOCKS_PER_CW);
-    end else if (word_valid & (insert_spacing != 5'd0)) begin
+    end else if (insert_spacing != 5'd0) begin
       insert_spacing <= insert_spacing - 5'd1;
     end
   end
