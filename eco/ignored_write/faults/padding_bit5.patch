deliberate test bug: the padding beats cost 223 (255 with bit 5 inverted), the survivor of release 1.2's mutant draw of seed 14

--- a/rtl/sfe_cost.sv
+++ b/rtl/sfe_cost.sv
@@ -57,7 +57,7 @@
       cb_beat <= pb_beat;
       for (int k = 0; k < 8; k++) begin
         if (pb_pad) begin
-          cb_cost[8*k +: 8] <= 8'd255;
+          cb_cost[8*k +: 8] <= 8'd223;
         end else if (pb_mask[k]) begin
           cb_cost[8*k +: 8] <= frame_mask_cost;
         end else if (pb_pairs[16*k +: 8] > pb_pairs[16*k+8 +: 8]) begin
