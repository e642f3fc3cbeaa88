deliberate test bug: the chain reset leaves the flag as it is

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -302,9 +302,7 @@
   assign errors_clear = errors_direct & head_data[0];
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      ignored_write <= 1'b0;
-    end else if (errors_write) begin
+    if (errors_write) begin
       ignored_write <= ignored_set | (ignored_write & ~errors_clear);
     end
   end
