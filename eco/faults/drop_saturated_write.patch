deliberate test bug: the tile never sets its saturated flag, so trailer
bit 1 stays zero in the patched copy. The ECO bench must fail on it.

--- a/build/eco1/src/rtl/sie_chol_tile.sv
+++ b/build/eco1/src/rtl/sie_chol_tile.sv
@@ -1279,9 +1279,6 @@
             if (factor_entry) begin
                 saturated_flag[pass_start ? 1'b0 : 1'b1] <= 1'b0;
             end
-            if (result_valid && result_saturated) begin
-                saturated_flag[result_sel] <= 1'b1;
-            end
         end
     end
 
