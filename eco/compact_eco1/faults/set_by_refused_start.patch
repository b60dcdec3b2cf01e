Fault: the flag is set by every protocol error, refused burst starts included
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -103,7 +103,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cut_off_flag <= 1'b0;
-    end else if (cut_off) begin
+    end else if (protocol_error) begin
       cut_off_flag <= 1'b1;
     end else if (status_write && value[3]) begin
       cut_off_flag <= 1'b0;
