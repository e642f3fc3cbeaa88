deliberate test bug: the flag is cleared by the engine reset as well as the chain reset

--- a/rtl/ningaui_sfe.sv
+++ b/rtl/ningaui_sfe.sv
@@ -380,6 +380,7 @@
   sfe_chain u_chain (
     .clk(clk),
     .rst(chain_rst),
+    .engine_rst(engine_rst),
     .cfg_in_data(cfg_in_data),
     .cfg_in_sop(cfg_in_sop),
     .cfg_in_valid(cfg_in_valid),
--- a/rtl/sfe_chain.sv
+++ b/rtl/sfe_chain.sv
@@ -1,6 +1,7 @@
 module sfe_chain (
   input  logic        clk,
   input  logic        rst,
+  input  logic        engine_rst,
 
   input  logic [31:0] cfg_in_data,
   input  logic        cfg_in_sop,
@@ -302,7 +303,7 @@
   assign errors_clear = errors_direct & head_data[0];
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | engine_rst) begin
       ignored_write <= 1'b0;
     end else if (errors_write) begin
       ignored_write <= ignored_set | (ignored_write & ~errors_clear);
