deliberate test bug: a payload word that names a register which ignores writes sets the flag when it is taken, so an abandoned packet sets it

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -306,6 +306,8 @@
       ignored_write <= 1'b0;
     end else if (errors_write) begin
       ignored_write <= ignored_set | (ignored_write & ~errors_clear);
+    end else if (head_pop & word_payload & packet_write & address_ignored) begin
+      ignored_write <= 1'b1;
     end
   end
 
