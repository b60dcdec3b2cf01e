Fault: the flag joins read bit 3 of every address, without the STATUS select
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -241,7 +241,7 @@
     end
   end
 
-  assign read_data = register_data | {12'd0, status_select && cut_off_flag, 3'd0};
+  assign read_data = register_data | {12'd0, cut_off_flag, 3'd0};
 
   // Phasors of the subcarrier in S1
   for (genvar k = 0; k < 4; k++) begin : g_phasor_select
