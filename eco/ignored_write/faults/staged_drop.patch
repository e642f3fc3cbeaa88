deliberate test bug: only the last payload word's address can set the flag

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -297,7 +297,7 @@
     end
   end
 
-  assign ignored_set = staged_ignored | address_ignored;
+  assign ignored_set = address_ignored;
   assign errors_write = head_pop & word_payload & packet_write & packet_last;
   assign errors_clear = errors_direct & head_data[0];
 
