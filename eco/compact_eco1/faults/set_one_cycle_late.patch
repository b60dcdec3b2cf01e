Fault: the flag is set one cycle after its cutting word
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -100,10 +100,16 @@
   assign status_write = write && address == STATUS;
   assign status_select = address == STATUS;
 
+  logic cut_off_late;
+
+  always_ff @(posedge clk) begin
+    cut_off_late <= cut_off;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cut_off_flag <= 1'b0;
-    end else if (cut_off) begin
+    end else if (cut_off_late) begin
       cut_off_flag <= 1'b1;
     end else if (status_write && value[3]) begin
       cut_off_flag <= 1'b0;
