deliberate test bug: a read that names a register which ignores writes sets the flag

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -298,7 +298,7 @@
   end
 
   assign ignored_set = staged_ignored | address_ignored;
-  assign errors_write = head_pop & word_payload & packet_write & packet_last;
+  assign errors_write = head_pop & word_payload & (packet_write | packet_answer) & packet_last;
   assign errors_clear = errors_direct & head_data[0];
 
   always_ff @(posedge clk) begin
