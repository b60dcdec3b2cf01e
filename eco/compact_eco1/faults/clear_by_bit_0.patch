Fault: the flag is cleared by bit 0 of a STATUS write instead of bit 3
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -105,7 +105,7 @@
       cut_off_flag <= 1'b0;
     end else if (cut_off) begin
       cut_off_flag <= 1'b1;
-    end else if (status_write && value[3]) begin
+    end else if (status_write && value[0]) begin
       cut_off_flag <= 1'b0;
     end
   end
