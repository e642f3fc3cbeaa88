deliberate test bug: ERRORS reads 0

--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -118,7 +118,6 @@
       9'h001: register_value = {stat_framing, stat_dropped};
       9'h002: register_value = {16'd0, stat_frames};
       9'h003: register_value = {24'd0, reg_mask_cost};
-      9'h004: register_value = {31'd0, ignored_write};
       default: register_value = 32'd0;
     endcase
   end
