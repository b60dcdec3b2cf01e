Fault: the flag has no reset
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -101,9 +101,7 @@
   assign status_select = address == STATUS;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      cut_off_flag <= 1'b0;
-    end else if (cut_off) begin
+    if (cut_off) begin
       cut_off_flag <= 1'b1;
     end else if (status_write && value[3]) begin
       cut_off_flag <= 1'b0;
