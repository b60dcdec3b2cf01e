diff --git a/rtl/balas_req.sv b/rtl/balas_req.sv
index 5aef44e..b8a59ed 100644
--- a/rtl/balas_req.sv
+++ b/rtl/balas_req.sv
@@ -66,17 +66,17 @@ module balas_req #(
   logic        history_set;
   logic        history_readback;
   logic [2:0]  history_subcarrier;
-  logic [6:0]  history_ring;
-  logic [6:0]  history_fill;
+  logic [7:0]  history_ring;
+  logic [7:0]  history_fill;
   logic [31:0] history_payload;
-  logic [27:0] history_delays;
+  logic [31:0] history_delays;
 
   // Burst snapshot
   logic                burst_short_enable;
   logic                burst_tail_enable;
   logic [3:0]          burst_mu_s;
   logic [3:0]          burst_mu_t;
-  logic [27:0]         burst_delays;
+  logic [31:0]         burst_delays;
   logic [47:0]         burst_radius;
   logic [31:0]         burst_threshold;
   logic [63:0]         burst_phasors;
@@ -267,7 +267,7 @@ module balas_req #(
       .sym_ring       (history_ring),
       .sym_fill       (history_fill),
       .sym_data       (history_payload),
-      .delay          (history_delays[7*k +: 7]),
+      .delay          (history_delays[8*k +: 8]),
       .sample         (samples[32*k +: 32])
     );
 
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 0d5b309..0058bba 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -30,7 +30,7 @@ module config_regs #(
   output logic                           burst_tail_enable,
   output logic [3:0]                     burst_mu_s,
   output logic [3:0]                     burst_mu_t,
-  output logic [27:0]                    burst_delays,
+  output logic [31:0]                    burst_delays,
   output logic [47:0]                    burst_radius,
   output logic [31:0]                    burst_threshold,
   output logic [63:0]                    burst_phasors,
@@ -63,16 +63,16 @@ module config_regs #(
   logic        status;
   logic        cut_off_flag;
   logic [7:0]  step;
-  logic [6:0]  delay [4];
+  logic [7:0]  delay [4];
   logic [15:0] radius [3];
   logic [15:0] threshold [2];
   logic [15:0] phasor [32];
   logic [15:0] init_tap [2*TAPS];
 
-  // Delay writes are clipped to 2..64
-  logic [6:0] delay_value;
+  // Delay writes are clipped to 2..128
+  logic [7:0] delay_value;
 
-  assign delay_value = (value[6:0] < 7'd2) ? 7'd2 : (value[6:0] > 7'd64) ? 7'd64 : value[6:0];
+  assign delay_value = (value[7:0] < 8'd2) ? 8'd2 : (value[7:0] > 8'd128) ? 8'd128 : value[7:0];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -121,7 +121,7 @@ module config_regs #(
   always_ff @(posedge clk) begin
     for (int k = 0; k < 4; k++) begin
       if (!rst_n) begin
-        delay[k] <= 7'(8 * (k + 1));
+        delay[k] <= 8'(8 * (k + 1));
       end else if (write && address == DELAY + 7'(k)) begin
         delay[k] <= delay_value;
       end
@@ -216,7 +216,7 @@ module config_regs #(
     register_data |= (address == STATUS) ? {15'd0, status} : 16'd0;
     register_data |= (address == STEP) ? {8'd0, step} : 16'd0;
     for (int k = 0; k < 4; k++) begin
-      register_data |= (address == DELAY + 7'(k)) ? {9'd0, delay[k]} : 16'd0;
+      register_data |= (address == DELAY + 7'(k)) ? {8'd0, delay[k]} : 16'd0;
     end
     for (int r = 0; r < 3; r++) begin
       register_data |= (address == RADIUS + 7'(r)) ? radius[r] : 16'd0;
@@ -257,7 +257,7 @@ module config_regs #(
       snapshot_control <= control;
       snapshot_step <= step;
       for (int k = 0; k < 4; k++) begin
-        burst_delays[7*k +: 7] <= delay[k];
+        burst_delays[8*k +: 8] <= delay[k];
         burst_phasors[16*k +: 16] <= phasor_select[16*k +: 16];
       end
       for (int r = 0; r < 3; r++) begin
diff --git a/rtl/history_copy.sv b/rtl/history_copy.sv
index 16de4d5..9270caa 100644
--- a/rtl/history_copy.sv
+++ b/rtl/history_copy.sv
@@ -2,7 +2,8 @@
 // Each symbol reads in S2, and the word serves it and the next symbol of its burst, with positions never
 // written read as zero. A completed pair is written in the same S2 cycle when its bank has no read and no
 // older pair is waiting. Otherwise it waits in a one-pair buffer, which goes first at its bank's next free
-// cycle and answers reads of its own word.
+// cycle and answers reads of its own word. Each bank is two macros, split by subcarrier bit 2, the top bit
+// of the word address.
 module history_copy (
   input  logic        clk,
   input  logic        rst_n,
@@ -10,10 +11,10 @@ module history_copy (
   input  logic        sym_valid,
   input  logic        sym_first,
   input  logic [2:0]  sym_subcarrier,
-  input  logic [6:0]  sym_ring,
-  input  logic [6:0]  sym_fill,
+  input  logic [7:0]  sym_ring,
+  input  logic [7:0]  sym_fill,
   input  logic [31:0] sym_data,
-  input  logic [6:0]  delay,
+  input  logic [7:0]  delay,
   output logic [31:0] sample
 );
 
@@ -31,23 +32,25 @@ module history_copy (
   end
 
   // Read request
-  logic [6:0] read_position;
+  logic [7:0] read_position;
   logic       read_request;
   logic       read_bank;
-  logic [8:0] read_word;
+  logic       read_half;
+  logic [9:0] read_word;
   logic       masked;
 
   assign read_position = sym_ring - delay;
   assign read_request = sym_valid && (!read_position[0] || sym_first);
   assign read_bank = read_position[1];
-  assign read_word = {sym_subcarrier, read_position[6:1]};
+  assign read_word = {sym_subcarrier, read_position[7:1]};
+  assign read_half = read_word[9];
   assign masked = sym_fill < delay;
 
   // Pair assembly
   logic [31:0] even_data;
   logic        pair_done;
   logic        pair_bank;
-  logic [8:0]  pair_word;
+  logic [9:0]  pair_word;
 
   always_ff @(posedge clk) begin
     if (sym_valid && !sym_ring[0]) begin
@@ -57,18 +60,19 @@ module history_copy (
 
   assign pair_done = sym_valid && sym_ring[0];
   assign pair_bank = sym_ring[1];
-  assign pair_word = {sym_subcarrier, sym_ring[6:1]};
+  assign pair_word = {sym_subcarrier, sym_ring[7:1]};
 
   // Write choice, waiting pair first
   logic        waiting_valid;
-  logic [8:0]  waiting_word;
+  logic [9:0]  waiting_word;
   logic [63:0] waiting_data;
   logic        write_waiting;
   logic        write_pair;
   logic        hold_pair;
   logic        write_any;
   logic        write_bank;
-  logic [8:0]  write_word;
+  logic        write_half;
+  logic [9:0]  write_word;
 
   assign write_waiting = waiting_valid && !(read_request && waiting_word[0] == read_bank);
   assign write_pair = pair_done && !write_waiting && !(read_request && pair_bank == read_bank);
@@ -76,6 +80,7 @@ module history_copy (
   assign write_any = write_waiting || write_pair;
   assign write_word = write_waiting ? waiting_word : pair_word;
   assign write_bank = write_word[0];
+  assign write_half = write_word[9];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -106,25 +111,17 @@ module history_copy (
   end
 
   // S2 macro pins
-  logic [1:0]  read_on;
-  logic [1:0]  write_on;
-  logic [1:0]  bank_select;
-  logic [1:0]  bank_write;
-  logic [7:0]  bank_address [2];
-  logic [63:0] write_data;
-  logic [63:0] read_data [2];
+  logic [1:0]      read_on;
+  logic [1:0]      write_on;
+  logic [1:0][1:0] macro_select;
+  logic [1:0][1:0] macro_write;
+  logic [7:0]      macro_address [2][2];
+  logic [63:0]     write_data;
+  logic [63:0]     read_data [2][2];
 
   assign read_on = {read_request && read_bank, read_request && !read_bank};
   assign write_on = {write_any && write_bank, write_any && !write_bank};
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      bank_select <= 2'b00;
-    end else begin
-      bank_select <= read_on | write_on;
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (write_any) begin
       write_data <= write_waiting ? waiting_data : {even_data, sym_data};
@@ -132,22 +129,38 @@ module history_copy (
   end
 
   for (genvar b = 0; b < 2; b++) begin : bank
-    always_ff @(posedge clk) begin
-      if (read_on[b] || write_on[b]) begin
-        bank_write[b] <= write_on[b];
-        bank_address[b] <= read_on[b] ? read_word[8:1] : write_word[8:1];
+    for (genvar h = 0; h < 2; h++) begin : half
+      logic read_here;
+      logic write_here;
+
+      assign read_here = read_on[b] && read_half == 1'(h);
+      assign write_here = write_on[b] && write_half == 1'(h);
+
+      always_ff @(posedge clk) begin
+        if (!rst_n) begin
+          macro_select[b][h] <= 1'b0;
+        end else begin
+          macro_select[b][h] <= read_here || write_here;
+        end
       end
-    end
 
-    history_ram u_history_ram (
-      .clk        (clk),
-      .scan_en    (scan_en),
-      .select     (bank_select[b]),
-      .write      (bank_write[b]),
-      .address    (bank_address[b]),
-      .write_data (write_data),
-      .read_data  (read_data[b])
-    );
+      always_ff @(posedge clk) begin
+        if (read_here || write_here) begin
+          macro_write[b][h] <= write_here;
+          macro_address[b][h] <= read_here ? read_word[8:1] : write_word[8:1];
+        end
+      end
+
+      history_ram u_history_ram (
+        .clk        (clk),
+        .scan_en    (scan_en),
+        .select     (macro_select[b][h]),
+        .write      (macro_write[b][h]),
+        .address    (macro_address[b][h]),
+        .write_data (write_data),
+        .read_data  (read_data[b][h])
+      );
+    end
   end
 
   // S2 and S3 selection state
@@ -155,12 +168,14 @@ module history_copy (
   logic s2_read;
   logic s2_low;
   logic s2_bank;
+  logic s2_half;
   logic s2_bypass;
   logic s2_masked;
   logic s3_valid;
   logic s3_read;
   logic s3_low;
   logic s3_bank;
+  logic s3_half;
   logic s3_bypass;
   logic s3_masked;
 
@@ -179,6 +194,7 @@ module history_copy (
       s2_read <= read_request;
       s2_low <= read_position[0];
       s2_bank <= read_bank;
+      s2_half <= read_half;
       s2_bypass <= bypass_hit;
       s2_masked <= masked;
     end
@@ -189,6 +205,7 @@ module history_copy (
       s3_read <= s2_read;
       s3_low <= s2_low;
       s3_bank <= s2_bank;
+      s3_half <= s2_half;
       s3_bypass <= s2_bypass;
       s3_masked <= s2_masked;
     end
@@ -199,7 +216,7 @@ module history_copy (
   logic [31:0] picked;
   logic [31:0] held;
 
-  assign stored_word = s3_bypass ? bypass_data : read_data[s3_bank];
+  assign stored_word = s3_bypass ? bypass_data : read_data[s3_bank][s3_half];
   assign picked = !s3_read ? held : (s3_low ? stored_word[31:0] : stored_word[63:32]);
 
   always_ff @(posedge clk) begin
@@ -220,4 +237,12 @@ module history_copy (
     !(hold_pair && waiting_valid && !write_waiting));
   bypass_spacing : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(bypass_hit && s2_valid && s2_bypass));
 
+  // A macro is clocked without a write exactly for the read that S3 will take from it
+  for (genvar b = 0; b < 2; b++) begin : bank_check
+    for (genvar h = 0; h < 2; h++) begin : half_check
+      select_own_read : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
+        (macro_select[b][h] && !macro_write[b][h]) == (s2_valid && s2_read && s2_bank == 1'(b) && s2_half == 1'(h)));
+    end
+  end
+
 endmodule
diff --git a/rtl/stream_in.sv b/rtl/stream_in.sv
index 884a7ec..4d1b549 100644
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -30,7 +30,7 @@ module stream_in #(
   output logic                     protocol_error,
   output logic                     cut_off,
   input  logic [15:0]              read_data,
-  input  logic [27:0]              burst_delays,
+  input  logic [31:0]              burst_delays,
   output logic                     burst_load,
   output logic [2:0]               burst_subcarrier,
   output logic                     burst_set,
@@ -41,10 +41,10 @@ module stream_in #(
   output logic                     history_set,
   output logic                     history_readback,
   output logic [2:0]               history_subcarrier,
-  output logic [6:0]               history_ring,
-  output logic [6:0]               history_fill,
+  output logic [7:0]               history_ring,
+  output logic [7:0]               history_fill,
   output logic [31:0]              history_payload,
-  output logic [27:0]              history_delays
+  output logic [31:0]              history_delays
 );
 
   localparam int FRONT_END = (2 * TAPS_PER_ARM + 2 > 6) ? 2 * TAPS_PER_ARM + 2 : 6;
@@ -152,24 +152,24 @@ module stream_in #(
 
   // Ring position and fill per subcarrier
   // A burst cut off after an odd count gives its unpaired symbol back, so the next burst starts on a pair.
-  logic [6:0] ring [8];
+  logic [7:0] ring [8];
   logic [7:0] wrapped;
-  logic [6:0] ring_now;
-  logic [6:0] fill_now;
+  logic [7:0] ring_now;
+  logic [7:0] fill_now;
 
   assign ring_now = ring[word_subcarrier];
-  assign fill_now = wrapped[word_subcarrier] ? 7'd127 : ring_now;
+  assign fill_now = wrapped[word_subcarrier] ? 8'd255 : ring_now;
 
   always_ff @(posedge clk) begin
     for (int s = 0; s < 8; s++) begin
       if (!unit_rst_n) begin
-        ring[s] <= 7'd0;
+        ring[s] <= 8'd0;
         wrapped[s] <= 1'b0;
       end else if (accept && word_subcarrier == 3'(s)) begin
-        ring[s] <= ring[s] + 7'd1;
-        wrapped[s] <= wrapped[s] || ring[s] == 7'd127;
+        ring[s] <= ring[s] + 8'd1;
+        wrapped[s] <= wrapped[s] || ring[s] == 8'd255;
       end else if (cut_off && position[0] && last_subcarrier == 3'(s)) begin
-        ring[s] <= ring[s] - 7'd1;
+        ring[s] <= ring[s] - 8'd1;
       end
     end
   end
@@ -181,8 +181,8 @@ module stream_in #(
   logic [STAGES-1:0]       stage_set;
   logic [STAGES-1:0]       stage_readback;
   logic [STAGES-1:0][2:0]  stage_subcarrier;
-  logic [STAGES-1:0][6:0]  stage_ring;
-  logic [STAGES-1:0][6:0]  stage_fill;
+  logic [STAGES-1:0][7:0]  stage_ring;
+  logic [STAGES-1:0][7:0]  stage_fill;
   logic [STAGES-1:0][31:0] stage_payload;
   logic [31:0]             readback_payload;
 
@@ -244,7 +244,7 @@ module stream_in #(
   if (EXTRA == 0) begin : g_delays_direct
     assign history_delays = burst_delays;
   end else begin : g_delays_staged
-    logic [27:0] staged_delays;
+    logic [31:0] staged_delays;
 
     always_ff @(posedge clk) begin
       if (stage_valid[STAGES-2] && stage_first[STAGES-2]) begin
