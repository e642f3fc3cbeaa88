deliberate test bug: a write to STATUS (0x01) does not set the flag

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -287,7 +287,7 @@
   logic errors_clear;
 
   assign errors_direct = packet_address == 9'h004;
-  assign address_ignored = ~(control_direct | mask_direct | errors_direct);
+  assign address_ignored = ~(control_direct | mask_direct | errors_direct | (packet_address == 9'h001));
 
   always_ff @(posedge clk) begin
     if (head_pop & word_header) begin
