deliberate test bug: a packet that sets and clears the flag leaves it clear

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -305,7 +305,7 @@
     if (rst) begin
       ignored_write <= 1'b0;
     end else if (errors_write) begin
-      ignored_write <= ignored_set | (ignored_write & ~errors_clear);
+      ignored_write <= (ignored_set | ignored_write) & ~errors_clear;
     end
   end
 
