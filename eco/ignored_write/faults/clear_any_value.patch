deliberate test bug: any write to ERRORS clears the flag, whatever bit 0 holds

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -299,7 +299,7 @@
 
   assign ignored_set = staged_ignored | address_ignored;
   assign errors_write = head_pop & word_payload & packet_write & packet_last;
-  assign errors_clear = errors_direct & head_data[0];
+  assign errors_clear = errors_direct;
 
   always_ff @(posedge clk) begin
     if (rst) begin
