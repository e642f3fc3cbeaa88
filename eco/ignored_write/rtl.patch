--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -101,6 +101,8 @@
   logic       staged_clear;
   logic       staged_mask_write;
   logic [7:0] staged_mask_cost;
+  logic       staged_ignored;
+  logic       ignored_write;
 
   assign packet_last = packet_left == 2'd1;
 
@@ -116,6 +118,7 @@
       9'h001: register_value = {stat_framing, stat_dropped};
       9'h002: register_value = {16'd0, stat_frames};
       9'h003: register_value = {24'd0, reg_mask_cost};
+      9'h004: register_value = {31'd0, ignored_write};
       default: register_value = 32'd0;
     endcase
   end
@@ -274,6 +277,38 @@
     end
   end
 
+  // ERRORS.ignored_write
+  // An address past 0xff needs no term of its own, since a packet reaches it only after 0xff, and
+  // the clear is decoded at the last word only, since a 0x04 word before it is followed by 0x05.
+  logic errors_direct;
+  logic address_ignored;
+  logic ignored_set;
+  logic errors_write;
+  logic errors_clear;
+
+  assign errors_direct = packet_address == 9'h004;
+  assign address_ignored = ~(control_direct | mask_direct | errors_direct);
+
+  always_ff @(posedge clk) begin
+    if (head_pop & word_header) begin
+      staged_ignored <= 1'b0;
+    end else if (head_pop & word_payload & address_ignored) begin
+      staged_ignored <= 1'b1;
+    end
+  end
+
+  assign ignored_set = staged_ignored | address_ignored;
+  assign errors_write = head_pop & word_payload & packet_write & packet_last;
+  assign errors_clear = errors_direct & head_data[0];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ignored_write <= 1'b0;
+    end else if (errors_write) begin
+      ignored_write <= ignored_set | (ignored_write & ~errors_clear);
+    end
+  end
+
   // output register
   // output_idle duplicates ~cfg_out_valid, so that cfg_out_ready reaches the
   // load enable through a single or gate. The queue read pointer is part of
