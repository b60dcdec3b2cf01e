Fault: the read select taken from the STATUS write decode
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -98,7 +98,7 @@
   logic status_select;
 
   assign status_write = write && address == STATUS;
-  assign status_select = address == STATUS;
+  assign status_select = status_write;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
