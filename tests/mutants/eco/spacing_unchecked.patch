--- a/rtl/fct_block_decode.sv
+++ b/rtl/fct_block_decode.sv
@@ -325,7 +325,7 @@
       below_low  <= 1'b0;
     end else begin
       above_high <= store_fill > {1'b0, cfg_store_high};
-      below_low  <= (store_fill < {1'b0, cfg_store_low}) & !fill_inserted & (insert_spacing == 5'd0);
+      below_low  <= (store_fill < {1'b0, cfg_store_low}) & !fill_inserted;
     end
   end
 
