--- a/rtl/fct_block_decode.sv
+++ b/rtl/fct_block_decode.sv
@@ -313,7 +313,7 @@
     if (!rst_n) begin
       insert_spacing <= 5'd0;
     end else if (fill_inserted) begin
-      insert_spacing <= 5'(BLOCKS_PER_CW);
+      insert_spacing <= 5'd0;
     end else if (word_valid & (insert_spacing != 5'd0)) begin
       insert_spacing <= insert_spacing - 5'd1;
     end
