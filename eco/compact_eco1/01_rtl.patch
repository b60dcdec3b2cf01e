diff --git a/rtl/balas_req.sv b/rtl/balas_req.sv
index 501a37f..5aef44e 100644
--- a/rtl/balas_req.sv
+++ b/rtl/balas_req.sv
@@ -53,6 +53,7 @@ module balas_req #(
   logic [15:0] word_value;
   logic        start_accept;
   logic        protocol_error;
+  logic        cut_off;
   logic [15:0] read_data;
   logic [1:0]  status_clear;
   logic        burst_load;
@@ -173,6 +174,7 @@ module balas_req #(
     .word_value         (word_value),
     .start_accept       (start_accept),
     .protocol_error     (protocol_error),
+    .cut_off            (cut_off),
     .read_data          (read_data),
     .burst_delays       (burst_delays),
     .burst_load         (burst_load),
@@ -203,6 +205,7 @@ module balas_req #(
     .word_value         (word_value),
     .start_accept       (start_accept),
     .protocol_error     (protocol_error),
+    .cut_off            (cut_off),
     .tail_gain_written  (gain_written),
     .tail_gain_used     (gain_used),
     .read_data          (read_data),
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 5194f4d..0d5b309 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -16,6 +16,7 @@ module config_regs #(
   input  logic [15:0]                    word_value,
   input  logic                           start_accept,
   input  logic                           protocol_error,
+  input  logic                           cut_off,
   input  logic [127:0]                   tail_gain_written,
   input  logic [127:0]                   tail_gain_used,
   output logic [15:0]                    read_data,
@@ -60,6 +61,7 @@ module config_regs #(
   // Registers
   logic [1:0]  control;
   logic        status;
+  logic        cut_off_flag;
   logic [7:0]  step;
   logic [6:0]  delay [4];
   logic [15:0] radius [3];
@@ -90,6 +92,24 @@ module config_regs #(
     end
   end
 
+  // Burst cut-off flag, STATUS bit 3
+  // A cut-off comes with a symbol and a clear with a configuration packet, so they never meet.
+  logic status_write;
+  logic status_select;
+
+  assign status_write = write && address == STATUS;
+  assign status_select = address == STATUS;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cut_off_flag <= 1'b0;
+    end else if (cut_off) begin
+      cut_off_flag <= 1'b1;
+    end else if (status_write && value[3]) begin
+      cut_off_flag <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       step <= 8'hA6;
@@ -186,38 +206,43 @@ module config_regs #(
   end
 
   // Read
-  // The selects are exclusive, so the read is an AND-OR tree rather than a chain of muxes.
+  // The selects are exclusive, so the read is an AND-OR tree rather than a chain of muxes. The
+  // cut-off flag joins bit 3 behind the tree.
+  logic [15:0] register_data;
+
   always_comb begin
-    read_data = 16'd0;
-    read_data |= (address == CONTROL) ? {14'd0, control} : 16'd0;
-    read_data |= (address == STATUS) ? {15'd0, status} : 16'd0;
-    read_data |= (address == STEP) ? {8'd0, step} : 16'd0;
+    register_data = 16'd0;
+    register_data |= (address == CONTROL) ? {14'd0, control} : 16'd0;
+    register_data |= (address == STATUS) ? {15'd0, status} : 16'd0;
+    register_data |= (address == STEP) ? {8'd0, step} : 16'd0;
     for (int k = 0; k < 4; k++) begin
-      read_data |= (address == DELAY + 7'(k)) ? {9'd0, delay[k]} : 16'd0;
+      register_data |= (address == DELAY + 7'(k)) ? {9'd0, delay[k]} : 16'd0;
     end
     for (int r = 0; r < 3; r++) begin
-      read_data |= (address == RADIUS + 7'(r)) ? radius[r] : 16'd0;
+      register_data |= (address == RADIUS + 7'(r)) ? radius[r] : 16'd0;
     end
     for (int t = 0; t < 2; t++) begin
-      read_data |= (address == THRESHOLD + 7'(t)) ? threshold[t] : 16'd0;
+      register_data |= (address == THRESHOLD + 7'(t)) ? threshold[t] : 16'd0;
     end
     for (int g = 0; g < 8; g++) begin
-      read_data |= (address == 7'h10 + 7'(g)) ? tail_gain_written[16 * (g ^ 1) +: 16] : 16'd0;
-      read_data |= (address == 7'h18 + 7'(g)) ? tail_gain_used[16 * (g ^ 1) +: 16] : 16'd0;
+      register_data |= (address == 7'h10 + 7'(g)) ? tail_gain_written[16 * (g ^ 1) +: 16] : 16'd0;
+      register_data |= (address == 7'h18 + 7'(g)) ? tail_gain_used[16 * (g ^ 1) +: 16] : 16'd0;
     end
     for (int p = 0; p < 32; p++) begin
-      read_data |= (address == 7'h20 + 7'(p)) ? phasor[p] : 16'd0;
+      register_data |= (address == 7'h20 + 7'(p)) ? phasor[p] : 16'd0;
     end
     for (int arm = 0; arm < 4; arm++) begin
       for (int i = 0; i < TAPS_PER_ARM; i++) begin
         for (int part = 0; part < 2; part++) begin
-          read_data |= (address == INIT_TAP + 7'(2 * (3 * arm + i) + part)) ?
+          register_data |= (address == INIT_TAP + 7'(2 * (3 * arm + i) + part)) ?
               init_tap[2 * (TAPS_PER_ARM * arm + i) + part] : 16'd0;
         end
       end
     end
   end
 
+  assign read_data = register_data | {12'd0, status_select && cut_off_flag, 3'd0};
+
   // Phasors of the subcarrier in S1
   for (genvar k = 0; k < 4; k++) begin : g_phasor_select
     assign phasor_select[16*k +: 16] = phasor[{word_subcarrier, 2'(k)}];
diff --git a/rtl/stream_in.sv b/rtl/stream_in.sv
index a8d2dd0..884a7ec 100644
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -28,6 +28,7 @@ module stream_in #(
   output logic [15:0]              word_value,
   output logic                     start_accept,
   output logic                     protocol_error,
+  output logic                     cut_off,
   input  logic [15:0]              read_data,
   input  logic [27:0]              burst_delays,
   output logic                     burst_load,
@@ -104,7 +105,6 @@ module stream_in #(
   logic follows;
   logic accept;
   logic burst_full;
-  logic cut_off;
 
   assign symbol = word_valid && !word_config;
   assign read_packet = word_valid && word_config && word_data[31];
