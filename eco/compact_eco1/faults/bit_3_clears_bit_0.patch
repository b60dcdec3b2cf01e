Fault: a write of 1 to bit 3 also clears bit 0
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -87,7 +87,7 @@
       status <= 1'b0;
     end else if (protocol_error) begin
       status <= 1'b1;
-    end else if (write && address == STATUS && value[0]) begin
+    end else if (write && address == STATUS && (value[0] || value[3])) begin
       status <= 1'b0;
     end
   end
