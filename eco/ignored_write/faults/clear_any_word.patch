deliberate test bug: a word for 0x04 with bit 0 set clears the flag when it is taken, not with the packet's last payload word

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -306,6 +306,8 @@
       ignored_write <= 1'b0;
     end else if (errors_write) begin
       ignored_write <= ignored_set | (ignored_write & ~errors_clear);
+    end else if (head_pop & word_payload & packet_write & errors_clear) begin
+      ignored_write <= 1'b0;
     end
   end
 
