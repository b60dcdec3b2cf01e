diff --git a/rtl/balas_req.sv b/rtl/balas_req.sv
index 96cdccf..501a37f 100644
--- a/rtl/balas_req.sv
+++ b/rtl/balas_req.sv
@@ -54,6 +54,7 @@ module balas_req #(
   logic        start_accept;
   logic        protocol_error;
   logic [15:0] read_data;
+  logic [1:0]  status_clear;
   logic        burst_load;
   logic [2:0]  burst_subcarrier;
   logic        burst_set;
@@ -125,6 +126,7 @@ module balas_req #(
   logic                 s8_set;
   logic [2:0]           s8_subcarrier;
   logic [39:0]          s8_y;
+  logic [1:0]           s8_clip;
   logic [40*TAPS_PER_ARM-1:0] update_samples;
   logic                 error_valid;
   logic                 error_set;
@@ -204,6 +206,7 @@ module balas_req #(
     .tail_gain_written  (gain_written),
     .tail_gain_used     (gain_used),
     .read_data          (read_data),
+    .status_clear       (status_clear),
     .tail_write         (tail_write),
     .tail_write_index   (tail_write_index),
     .tail_write_data    (tail_write_data),
@@ -334,6 +337,7 @@ module balas_req #(
     .s8_set          (s8_set),
     .s8_subcarrier   (s8_subcarrier),
     .s8_y            (s8_y),
+    .s8_clip         (s8_clip),
     .update_samples  (update_samples),
     .error_taps      (error_taps)
   );
@@ -442,6 +446,8 @@ module balas_req #(
     .s8_first            (s8_first),
     .s8_subcarrier       (s8_subcarrier),
     .s8_y                (s8_y),
+    .s8_clip             (s8_clip),
+    .status_clear        (status_clear),
     .out_valid           (out_valid),
     .out_config          (out_config),
     .out_burst_start     (out_burst_start),
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 255a9c3..5194f4d 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -19,6 +19,7 @@ module config_regs #(
   input  logic [127:0]                   tail_gain_written,
   input  logic [127:0]                   tail_gain_used,
   output logic [15:0]                    read_data,
+  output logic [1:0]                     status_clear,
   output logic                           tail_write,
   output logic [2:0]                     tail_write_index,
   output logic [15:0]                    tail_write_data,
@@ -161,6 +162,9 @@ module config_regs #(
     end
   end
 
+  // The clipping flags live in stream_out, so a STATUS write only sends their clear bits there
+  assign status_clear = (write && address == STATUS) ? value[2:1] : 2'b00;
+
   // Tail gain writes go to tail_update
   assign tail_write = write && address[6:3] == 4'b0010;
   assign tail_write_index = address[2:0];
diff --git a/rtl/short_eq.sv b/rtl/short_eq.sv
index bf60fe6..128abf6 100644
--- a/rtl/short_eq.sv
+++ b/rtl/short_eq.sv
@@ -30,6 +30,7 @@ module short_eq #(
   output logic                                      s8_set,
   output logic [2:0]                                s8_subcarrier,
   output logic [39:0]                               s8_y,
+  output logic [1:0]                                s8_clip,
   output logic [40*TAPS_PER_ARM-1:0]                update_samples,
   output logic [31:0]                               error_taps
 );
@@ -255,9 +256,14 @@ module short_eq #(
   logic [40*TAPS_PER_ARM-1:0] s8_samples;
   logic [31:0] s8_main_taps;
 
+  // The clip bits of the STATUS flags go with the output, bit 0 for X and bit 1 for Y, so that
+  // they come from the register gated like s8_y and not from the end of the S8 sum.
   always_ff @(posedge clk) begin
     if (s7_valid) begin
       s8_y <= {y_i[0], y_q[0], y_i[1], y_q[1]};
+      for (int p = 0; p < 2; p++) begin
+        s8_clip[p] <= clipped_10(rounded_i[p]) || clipped_10(rounded_q[p]);
+      end
       s8_samples <= s7_samples;
       s8_main_taps <= s7_main_taps;
     end
@@ -301,6 +307,10 @@ module short_eq #(
     return (rounded > 9'sd7) ? 4'h7 : rounded[3:0];
   endfunction
 
+  function automatic logic clipped_10(input logic signed [14:0] value);
+    return value > 15'sd511 || value < -15'sd512;
+  endfunction
+
   function automatic logic [9:0] saturate_10(input logic signed [14:0] value);
     if (value > 15'sd511) begin
       return 10'h1FF;
diff --git a/rtl/stream_out.sv b/rtl/stream_out.sv
index 8900e6b..4959311 100644
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -1,4 +1,9 @@
 // Output registers at the south pins, merging symbols and readback words
+//
+// The clipping flags of STATUS live here as well, because they must follow stream order. A clear
+// leaves S1 with its STATUS write and travels as many stages as a valid symbol's clip bits do up to
+// the flags, so clears and clips meet the flags in the order in which their words entered. A
+// readback word of STATUS takes the flags as it leaves S8.
 module stream_out #(
   parameter int TAPS_PER_ARM = 2
 ) (
@@ -11,6 +16,8 @@ module stream_out #(
   input  logic        s8_first,
   input  logic [2:0]  s8_subcarrier,
   input  logic [39:0] s8_y,
+  input  logic [1:0]  s8_clip,
+  input  logic [1:0]  status_clear,
   output logic        out_valid,
   output logic        out_config,
   output logic        out_burst_start,
@@ -59,6 +66,37 @@ module stream_out #(
     end
   end
 
+  // Clear carry from S2 to S9, beside the readback path
+  // S1 is followed by F - 6 extra front-end stages, then S2 to S8, and the clip bits of a symbol
+  // reach the flags from the S8 output register, so a clear takes F + 2 registers.
+  localparam int FRONT_END = (2 * TAPS_PER_ARM + 2 > 6) ? 2 * TAPS_PER_ARM + 2 : 6;
+  localparam int CLEAR_STAGES = FRONT_END + 2;
+
+  logic [CLEAR_STAGES-1:0][1:0] clear_carry;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_carry <= '0;
+    end else begin
+      clear_carry <= {clear_carry[CLEAR_STAGES-2:0], status_clear};
+    end
+  end
+
+  // Clipping flags, bit 0 for X and bit 1 for Y
+  // A clear and a clip of one flag never come in one cycle, since each stands for its own word.
+  logic [1:0] clip_flags;
+  logic [1:0] flags_read;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip_flags <= 2'b00;
+    end else begin
+      clip_flags <= (clip_flags & ~clear_carry[CLEAR_STAGES-1]) | (s8_valid ? s8_clip : 2'b00);
+    end
+  end
+
+  assign flags_read = (s8_word[22:16] == 7'h01) ? clip_flags : 2'b00;
+
   // S9 output registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -81,7 +119,7 @@ module stream_out #(
     end else if (s8_valid) begin
       out_data <= s8_y;
     end else if (s8_readback) begin
-      out_data <= {1'b0, s8_word[22:16], 16'h0000, s8_word[15:0]};
+      out_data <= {1'b0, s8_word[22:16], 16'h0000, s8_word[15:3], s8_word[2:1] | flags_read, s8_word[0]};
     end else begin
       out_data <= 40'd0;
     end
