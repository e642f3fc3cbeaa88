deliberate test bug: a write forwarded to another copy (destination 1 to 14) sets and clears the flag too

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -285,6 +285,13 @@
   logic ignored_set;
   logic errors_write;
   logic errors_clear;
+  logic packet_any_write;
+
+  always_ff @(posedge clk) begin
+    if (head_pop & word_header) begin
+      packet_any_write <= ~head_passing & (head_operation == OPERATION_WRITE);
+    end
+  end
 
   assign errors_direct = packet_address == 9'h004;
   assign address_ignored = ~(control_direct | mask_direct | errors_direct);
@@ -298,7 +305,7 @@
   end
 
   assign ignored_set = staged_ignored | address_ignored;
-  assign errors_write = head_pop & word_payload & packet_write & packet_last;
+  assign errors_write = head_pop & word_payload & packet_any_write & packet_last;
   assign errors_clear = errors_direct & head_data[0];
 
   always_ff @(posedge clk) begin
