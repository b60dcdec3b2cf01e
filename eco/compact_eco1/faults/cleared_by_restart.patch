Fault: a RESTART write clears the flag
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -105,7 +105,7 @@
       cut_off_flag <= 1'b0;
     end else if (cut_off) begin
       cut_off_flag <= 1'b1;
-    end else if (status_write && value[3]) begin
+    end else if ((status_write && value[3]) || (write && address == RESTART)) begin
       cut_off_flag <= 1'b0;
     end
   end
