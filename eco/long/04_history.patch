diff --git a/tests/history/history_copy_tb.sv b/tests/history/history_copy_tb.sv
index 7c9cd2a..aa116d0 100644
--- a/tests/history/history_copy_tb.sv
+++ b/tests/history/history_copy_tb.sv
@@ -1,8 +1,62 @@
-// Unit testbench of history_copy against a reference ring
+// Unit testbench of history_copy against a reference ring and bank schedule
+
+// Clock edges of the history macros, collected by a probe bound into each of them
+package history_probe;
+
+  int          macros = 0;
+  string       path [$];
+  bit          clocked [4];
+  bit          enabled [4];
+  bit          written [4];
+  logic [7:0]  address [4];
+  logic [63:0] data [4];
+
+  // The probe's own path ends in ".u_probe", which the report leaves out
+  function automatic int enlist(input string name);
+    path.push_back(name.substr(0, name.len() - 9));
+    macros++;
+    return macros - 1;
+  endfunction
+
+endpackage
+
+module history_macro_probe (
+  input logic        clk,
+  input logic        ce_in,
+  input logic        we_in,
+  input logic [7:0]  addr_in,
+  input logic [63:0] wd_in
+);
+
+  int index;
+
+  initial index = history_probe::enlist($sformatf("%m"));
+
+  always @(posedge clk) begin
+    if (index < 4) begin
+      history_probe::clocked[index] = 1'b1;
+      history_probe::enabled[index] = ce_in;
+      history_probe::written[index] = we_in;
+      history_probe::address[index] = addr_in;
+      history_probe::data[index] = wd_in;
+    end
+  end
+
+endmodule
+
+bind fakeram_256x64 history_macro_probe u_probe (
+  .clk     (clk),
+  .ce_in   (ce_in),
+  .we_in   (we_in),
+  .addr_in (addr_in),
+  .wd_in   (wd_in)
+);
 
 module history_copy_tb;
 
   localparam int BURST = 32;
+  localparam int RING = 256;
+  localparam int LONGEST = 128;
   localparam int BURSTS_PER_ORDER = 40;
 
   logic        clk;
@@ -11,10 +65,10 @@ module history_copy_tb;
   logic        sym_valid = 1'b0;
   logic        sym_first = 1'b0;
   logic [2:0]  sym_subcarrier = '0;
-  logic [6:0]  sym_ring = '0;
-  logic [6:0]  sym_fill = '0;
+  logic [7:0]  sym_ring = '0;
+  logic [7:0]  sym_fill = '0;
   logic [31:0] sym_data = '0;
-  logic [6:0]  delay = 7'd2;
+  logic [7:0]  delay = 8'd2;
   logic [31:0] sample;
 
   history_copy dut (
@@ -35,8 +89,9 @@ module history_copy_tb;
   always #0.5 clk = ~clk;
 
   // Reference ring and stream state
-  logic [31:0] ring [8][128];
+  logic [31:0] ring [8][RING];
   int          stored [8];
+  int          wraps [8];
   int          last_subcarrier;
   int          last_start;
   int          cycle;
@@ -46,55 +101,236 @@ module history_copy_tb;
   logic [31:0] expect_data [8];
   int          expect_delay [8];
   logic        expect_masked [8];
+  int          expect_subcarrier [8];
+  int          expect_position [8];
+
+  // Slot offered in the last step, scheduled in the next one
+  logic        slot_valid;
+  logic        slot_first;
+  int          slot_subcarrier;
+  int          slot_position;
+  int          slot_delay;
+  logic [63:0] slot_pair;
+
+  // Reference schedule: the waiting pair and the accesses due at the next macro clock edge
+  logic        waiting_valid;
+  int          waiting_word;
+  logic [63:0] waiting_data;
+  int          waiting_since;
+  int          slot_count;
+  int          last_bypass_slot;
+  logic        due_known;
+  logic        due_on [4];
+  logic [7:0]  due_address [4];
+  logic [63:0] due_data [4];
+  int          due_read_macro;
+  int          due_write_macro;
+
+  // Macros as seen by the probes, by reference macro (2 x top bit + bank)
+  int identity [4];
+  int owner [4];
+  int accesses [4];
+  int edges [4];
 
   // Results
-  int checked [65];
-  int unmasked [65];
-  int failed [65];
+  int checked [LONGEST + 1];
+  int unmasked [LONGEST + 1];
+  int failed [LONGEST + 1];
+  int bypassed [LONGEST + 1];
   int mismatches;
-  int bypass_reads;
-  int idle_clocks_even;
-  int idle_clocks_odd;
-  int scan_writes;
+  int longest_wait;
+  int dropped_pairs;
+  int close_bypasses;
+  int idle_clocks;
+  int stray_accesses;
+  int wrong_macro;
+  int wrong_access;
+  int missed_accesses;
+  int shared_bank;
+  int scan_cycles;
   int scan_clocks;
+  int scan_accesses;
+  int problems_shown;
   logic recording;
 
   // Back-to-back burst boundaries seen, by previous delay, previous last position, delay and start, modulo 4
   logic boundary_seen [128];
+  // Back-to-back handovers 3 to 4 and 4 to 3, by direction, previous delay and delay, modulo 4
+  logic handover_seen [32];
+  int   top_changes;
+  // Odd cut-offs in the last burst before a ring wraps
+  int   wrap_give_backs;
+  // Positions 0 to 127 of every subcarrier read as zero at delay 128
+  logic zero_seen [8][LONGEST];
   logic previous_valid;
   int   previous_delay;
   int   previous_position;
+  int   previous_subcarrier;
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
   end
 
-  // Bypass use, read from inside the design to show that the path is exercised
-  always @(posedge clk) begin
-    if (rst_n && dut.bypass_hit) begin
-      bypass_reads <= bypass_reads + 1;
+  function automatic void problem(input string text);
+    problems_shown++;
+    if (problems_shown <= 10) $display("cycle %0d: %s", cycle, text);
+  endfunction
+
+  // Macro clock edges of the last rising edge against the accesses that the reference put there
+  task automatic compare_edges();
+    logic  served [4];
+    logic  clocked_macro [4];
+    int    macro;
+    string access_kind [2] = '{"read", "write"};
+
+    for (int m = 0; m < 4; m++) begin
+      served[m] = 1'b0;
+      clocked_macro[m] = 1'b0;
     end
-  end
 
-  // Each macro clock edge must carry an access, except in scan shift
-  always @(posedge dut.bank[0].u_history_ram.gated_clk) begin
-    if (!scan_en && !dut.bank[0].u_history_ram.chip_enable) idle_clocks_even <= idle_clocks_even + 1;
-    if (scan_en) scan_clocks <= scan_clocks + 1;
-    if (scan_en && dut.bank[0].u_history_ram.chip_enable) scan_writes <= scan_writes + 1;
-  end
+    for (int i = 0; i < history_probe::macros && i < 4; i++) begin
+      if (!history_probe::clocked[i]) continue;
+      history_probe::clocked[i] = 1'b0;
 
-  always @(posedge dut.bank[1].u_history_ram.gated_clk) begin
-    if (!scan_en && !dut.bank[1].u_history_ram.chip_enable) idle_clocks_odd <= idle_clocks_odd + 1;
-  end
+      if (scan_en) begin
+        scan_clocks++;
+        if (history_probe::enabled[i] || history_probe::written[i]) scan_accesses++;
+        continue;
+      end
+      if (!due_known) continue;
+
+      if (!history_probe::enabled[i]) begin
+        idle_clocks++;
+        problem($sformatf("%s clocked without an access", history_probe::path[i]));
+        continue;
+      end
+
+      macro = history_probe::written[i] ? due_write_macro : due_read_macro;
+      if (macro < 0) begin
+        stray_accesses++;
+        problem($sformatf("%s accessed with no %s due", history_probe::path[i],
+                          access_kind[history_probe::written[i]]));
+        continue;
+      end
+      if (identity[i] < 0 && owner[macro] < 0) begin
+        identity[i] = macro;
+        owner[macro] = i;
+      end
+      if (identity[i] != macro) begin
+        wrong_macro++;
+        problem($sformatf("%s took the access of macro %0d", history_probe::path[i], macro));
+        continue;
+      end
+
+      served[macro] = 1'b1;
+      clocked_macro[macro] = 1'b1;
+      edges[macro]++;
+      if (history_probe::address[i] !== due_address[macro]
+          || (history_probe::written[i] && history_probe::data[i] !== due_data[macro])) begin
+        wrong_access++;
+        problem($sformatf("macro %0d: address %02x, expected %02x", macro, history_probe::address[i],
+                          due_address[macro]));
+      end
+    end
 
-  // One cycle: check the sample of the symbol offered three cycles ago, then drive this cycle
+    if (scan_en) scan_cycles++;
+    if (scan_en || !due_known) return;
+    for (int m = 0; m < 4; m++) begin
+      if (due_on[m]) accesses[m]++;
+      if (due_on[m] && !served[m]) begin
+        missed_accesses++;
+        problem($sformatf("macro %0d: access not seen", m));
+      end
+    end
+    for (int b = 0; b < 2; b++) begin
+      if (clocked_macro[b] && clocked_macro[b + 2]) shared_bank++;
+    end
+  endtask
+
+  // Reference schedule of the slot offered in the last step: reads first, the waiting pair next
+  task automatic schedule();
+    int          read_position;
+    int          read_word;
+    int          read_bank;
+    int          pair_word;
+    int          pair_bank;
+    int          write_word;
+    logic        read;
+    logic        pair_done;
+    logic        write_waiting;
+    logic        write_pair;
+    logic        hold_pair;
+    int          waiting_bank;
+
+    for (int m = 0; m < 4; m++) begin
+      due_on[m] = 1'b0;
+    end
+    due_read_macro = -1;
+    due_write_macro = -1;
+    due_known = 1'b1;
+    slot_count++;
+
+    if (!rst_n) begin
+      waiting_valid = 1'b0;
+      return;
+    end
+
+    read_position = (slot_position - slot_delay) & (RING - 1);
+    read = slot_valid && (read_position % 2 == 0 || slot_first);
+    read_word = 128 * slot_subcarrier + read_position / 2;
+    read_bank = read_word % 2;
+    pair_done = slot_valid && slot_position % 2 == 1;
+    pair_word = 128 * slot_subcarrier + (slot_position & (RING - 1)) / 2;
+    pair_bank = pair_word % 2;
+    waiting_bank = waiting_word % 2;
+
+    if (read && waiting_valid && waiting_word == read_word) begin
+      bypassed[slot_delay]++;
+      if (last_bypass_slot == slot_count - 1) close_bypasses++;
+      last_bypass_slot = slot_count;
+    end
+
+    write_waiting = waiting_valid && !(read && waiting_bank == read_bank);
+    write_pair = pair_done && !write_waiting && !(read && pair_bank == read_bank);
+    hold_pair = pair_done && !write_pair;
+    if (hold_pair && waiting_valid && !write_waiting) dropped_pairs++;
+
+    if (read) begin
+      due_read_macro = 2 * (read_word / 512) + read_bank;
+      due_on[due_read_macro] = 1'b1;
+      due_address[due_read_macro] = 8'((read_word % 512) / 2);
+    end
+    if (write_waiting || write_pair) begin
+      write_word = write_waiting ? waiting_word : pair_word;
+      due_write_macro = 2 * (write_word / 512) + write_word % 2;
+      due_on[due_write_macro] = 1'b1;
+      due_address[due_write_macro] = 8'((write_word % 512) / 2);
+      due_data[due_write_macro] = write_waiting ? waiting_data : slot_pair;
+    end
+    if (write_waiting && slot_count - waiting_since > longest_wait) begin
+      longest_wait = slot_count - waiting_since;
+    end
+
+    if (hold_pair) begin
+      waiting_word = pair_word;
+      waiting_data = slot_pair;
+      waiting_since = slot_count;
+    end
+    waiting_valid = hold_pair || (waiting_valid && !write_waiting);
+  endtask
+
+  // One cycle: check the edges and the sample due, schedule the last slot, then drive this one
   task automatic step(input logic valid, input logic first, input int subcarrier, input int symbol_delay,
                       input logic [31:0] data);
     int slot;
     int position;
     int source;
+    int handover;
 
     @(negedge clk);
+    compare_edges();
+    schedule();
+
     slot = (cycle - 3) & 7;
     if (expect_valid[slot]) begin
       checked[expect_delay[slot]]++;
@@ -102,10 +338,11 @@ module history_copy_tb;
       if (sample !== expect_data[slot]) begin
         failed[expect_delay[slot]]++;
         mismatches++;
-        if (mismatches <= 10) begin
-          $display("mismatch at cycle %0d: delay %0d, sample %08x, expected %08x", cycle,
-                   expect_delay[slot], sample, expect_data[slot]);
-        end
+        problem($sformatf("subcarrier %0d, position %0d, delay %0d: sample %08x, expected %08x",
+                          expect_subcarrier[slot], expect_position[slot], expect_delay[slot], sample,
+                          expect_data[slot]));
+      end else if (expect_delay[slot] == LONGEST && expect_position[slot] < LONGEST) begin
+        zero_seen[expect_subcarrier[slot]][expect_position[slot]] = 1'b1;
       end
     end
     expect_valid[slot] = 1'b0;
@@ -114,29 +351,44 @@ module history_copy_tb;
     sym_valid = valid;
     sym_first = valid && first;
     sym_data = valid ? data : $urandom();
+    slot_valid = valid;
+    slot_first = first;
+    slot_subcarrier = subcarrier;
+    slot_delay = symbol_delay;
     if (valid) begin
       position = stored[subcarrier];
       if (first && previous_valid) begin
         boundary_seen[32 * (previous_delay % 4) + 8 * (previous_position % 4) + 2 * (symbol_delay % 4)
                       + (position % 4) / 2] = 1'b1;
+        if (previous_subcarrier / 4 != subcarrier / 4) top_changes++;
+        handover = -1;
+        if (previous_subcarrier == 3 && subcarrier == 4) handover = 0;
+        if (previous_subcarrier == 4 && subcarrier == 3) handover = 1;
+        if (handover >= 0) handover_seen[16 * handover + 4 * (previous_delay % 4) + symbol_delay % 4] = 1'b1;
       end
       previous_delay = symbol_delay;
       previous_position = position;
+      previous_subcarrier = subcarrier;
       expect_valid[slot] = recording;
       source = position - symbol_delay;
       sym_subcarrier = 3'(subcarrier);
-      sym_ring = 7'(position);
-      sym_fill = 7'(position > 127 ? 127 : position);
-      delay = 7'(symbol_delay);
+      sym_ring = 8'(position);
+      sym_fill = 8'(position > RING - 1 ? RING - 1 : position);
+      delay = 8'(symbol_delay);
       expect_delay[slot] = symbol_delay;
+      expect_subcarrier[slot] = subcarrier;
+      expect_position[slot] = position;
       expect_masked[slot] = source < 0;
-      expect_data[slot] = source < 0 ? 32'd0 : ring[subcarrier][source & 127];
-      ring[subcarrier][position & 127] = data;
+      expect_data[slot] = source < 0 ? 32'd0 : ring[subcarrier][source % RING];
+      slot_position = position;
+      slot_pair = {ring[subcarrier][(position + RING - 1) % RING], data};
+      ring[subcarrier][position % RING] = data;
       stored[subcarrier] = position + 1;
+      if (stored[subcarrier] % RING == 0) wraps[subcarrier]++;
     end else begin
       sym_subcarrier = 3'($urandom());
-      sym_ring = 7'($urandom());
-      sym_fill = 7'($urandom());
+      sym_ring = 8'($urandom());
+      sym_fill = 8'($urandom());
     end
     previous_valid = valid;
   endtask
@@ -155,6 +407,7 @@ module history_copy_tb;
     rst_n = 1'b1;
     for (int s = 0; s < 8; s++) begin
       stored[s] = 0;
+      wraps[s] = 0;
     end
     last_subcarrier = -1;
     last_start = -1000;
@@ -177,6 +430,15 @@ module history_copy_tb;
     endcase
   endfunction
 
+  // A random delay of the given residue modulo 4
+  function automatic int delay_of(input int residue);
+    int value;
+    do begin
+      value = 4 * $urandom_range(0, LONGEST / 4) + residue;
+    end while (value < 2 || value > LONGEST);
+    return value;
+  endfunction
+
   // One burst of a subcarrier, possibly cut off
   task automatic play(input int subcarrier, input int symbol_delay, input int length, input int pattern);
     int base;
@@ -195,6 +457,7 @@ module history_copy_tb;
 
     // A cut-off burst keeps its completed pairs only
     stored[subcarrier] = base + (length & ~1);
+    if (length % 2 == 1 && base % RING >= RING - BURST) wrap_give_backs++;
   endtask
 
   // One burst of the next subcarrier in the given order
@@ -220,7 +483,7 @@ module history_copy_tb;
     int pattern;
 
     for (int b = 0; b < BURSTS_PER_ORDER; b++) begin
-      symbol_delay = ($urandom_range(0, 4) < 3) ? focus_delay : $urandom_range(2, 64);
+      symbol_delay = ($urandom_range(0, 4) < 3) ? focus_delay : $urandom_range(2, LONGEST);
       length = ($urandom_range(0, 3) == 0) ? $urandom_range(1, BURST - 1) : BURST;
       pattern = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 9);
       burst(order, symbol_delay, length, pattern);
@@ -233,14 +496,12 @@ module history_copy_tb;
   // positions, so both starts modulo 4 come up.
   task automatic boundaries(input int focus_delay, input int order);
     int lengths [6] = '{BURST, BURST - 1, BURST - 2, 3, 2, 1};
-    int previous_delay;
     int length;
 
     for (int residue = 0; residue < 4; residue++) begin
       for (int l = 0; l < 6; l++) begin
-        previous_delay = 4 * $urandom_range(1, 15) + residue;
         length = lengths[l];
-        burst(order, previous_delay, length, length == BURST ? 0 : 9);
+        burst(order, delay_of(residue), length, length == BURST ? 0 : 9);
         burst(order, focus_delay, BURST, ($urandom_range(0, 2) == 0) ? $urandom_range(1, 8) : 0);
       end
     end
@@ -249,10 +510,29 @@ module history_copy_tb;
   initial begin
     int passed;
     int failing;
+    int total;
+    int total_unmasked;
+    int fewest;
+    int most;
     int boundaries_covered;
+    int handovers_covered;
+    int zeros_covered;
+    int fewest_wraps;
+    int length;
+    int pattern;
+    int bypass_total;
+    int bypass_elsewhere;
+    string bank_name;
+    string macro_name;
+    int schedule_errors;
+    int clock_errors;
 
     for (int s = 0; s < 8; s++) begin
       stored[s] = 0;
+      wraps[s] = 0;
+      for (int p = 0; p < LONGEST; p++) begin
+        zero_seen[s][p] = 1'b0;
+      end
     end
     for (int i = 0; i < 8; i++) begin
       expect_valid[i] = 1'b0;
@@ -260,17 +540,35 @@ module history_copy_tb;
     for (int i = 0; i < 128; i++) begin
       boundary_seen[i] = 1'b0;
     end
+    for (int i = 0; i < 32; i++) begin
+      handover_seen[i] = 1'b0;
+    end
+    for (int m = 0; m < 4; m++) begin
+      identity[m] = -1;
+      owner[m] = -1;
+      accesses[m] = 0;
+      edges[m] = 0;
+    end
     previous_valid = 1'b0;
+    previous_subcarrier = -1;
+    slot_valid = 1'b0;
+    slot_first = 1'b0;
+    slot_subcarrier = 0;
+    slot_position = 0;
+    slot_delay = 2;
+    slot_pair = '0;
+    waiting_valid = 1'b0;
+    waiting_word = 0;
+    waiting_since = 0;
+    slot_count = 0;
+    last_bypass_slot = -10;
+    due_known = 1'b0;
     cycle = 0;
+    top_changes = 0;
+    wrap_give_backs = 0;
     recording = 1'b1;
     last_subcarrier = -1;
     last_start = -1000;
-    mismatches = 0;
-    bypass_reads = 0;
-    idle_clocks_even = 0;
-    idle_clocks_odd = 0;
-    scan_writes = 0;
-    scan_clocks = 0;
 
     rst_n = 1'b0;
     idle(5);
@@ -284,8 +582,21 @@ module history_copy_tb;
     play(2, 5, BURST, 0);
     play(3, 2, BURST, 0);
 
+    // The same across the top bit, where the waiting pair and the reads are in different macros of one bank
+    play(4, 5, BURST, 0);
+    play(3, 5, BURST, 0);
+    play(4, 2, BURST, 0);
+
+    // A pair of subcarrier 3 still waits as subcarrier 7 reads the word with the same address below the top bit
+    reset_stream();
+    play(7, 2, BURST, 0);
+    play(0, 2, BURST, 0);
+    play(7, 2, BURST, 0);
+    play(3, 5, BURST, 0);
+    play(7, 34, BURST, 0);
+
     // Every delay in each burst order
-    for (int d = 2; d <= 64; d++) begin
+    for (int d = 2; d <= LONGEST; d++) begin
       for (int order = 0; order < 3; order++) begin
         focus(d, order);
         boundaries(d, order);
@@ -293,15 +604,36 @@ module history_copy_tb;
       end
     end
 
-    // Reset in mid-burst, then stale contents must stay masked
+    // Handovers between subcarriers 3 and 4, back to back in both directions
+    for (int direction = 0; direction < 2; direction++) begin
+      for (int earlier = 0; earlier < 4; earlier++) begin
+        for (int later = 0; later < 4; later++) begin
+          play(direction == 0 ? 3 : 4, delay_of(earlier), BURST, 0);
+          play(direction == 0 ? 4 : 3, delay_of(later), BURST, ($urandom_range(0, 1) == 0) ? 0 : 5);
+        end
+      end
+    end
+
+    // Reset in mid-burst, then the old contents must stay masked for the first 128 positions at delay 128
     burst(2, 2, 17, 0);
     reset_stream();
-    for (int b = 0; b < 16; b++) begin
-      burst(2, $urandom_range(2, 64), BURST, 0);
+    for (int b = 0; b < 64; b++) begin
+      burst(0, LONGEST, BURST, 0);
+    end
+
+    // Several more turns of every ring without a reset
+    for (int b = 0; b < 256; b++) begin
+      length = ($urandom_range(0, 3) == 0) ? $urandom_range(29, 31) : BURST;
+      pattern = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 9);
+      burst(b < 128 ? 0 : 1, $urandom_range(2, LONGEST), length, pattern);
+    end
+    fewest_wraps = wraps[0];
+    for (int s = 1; s < 8; s++) begin
+      if (wraps[s] < fewest_wraps) fewest_wraps = wraps[s];
     end
     idle(4);
 
-    // Scan shift clocks the macros but must not access them
+    // Scan shift opens every macro's clock gate, and the enables must stay low
     recording = 1'b0;
     scan_en = 1'b1;
     for (int i = 0; i < 16; i++) begin
@@ -312,43 +644,82 @@ module history_copy_tb;
 
     passed = 0;
     failing = 0;
-    for (int d = 2; d <= 64; d++) begin
+    total = 0;
+    total_unmasked = 0;
+    fewest = 1 << 30;
+    most = 0;
+    bypass_total = 0;
+    bypass_elsewhere = 0;
+    for (int d = 2; d <= LONGEST; d++) begin
       if (failed[d] == 0 && unmasked[d] >= 100) passed++;
       else failing++;
       if (unmasked[d] < 100) $display("delay %0d: only %0d unmasked samples", d, unmasked[d]);
+      total += checked[d];
+      total_unmasked += unmasked[d];
+      if (checked[d] < fewest) fewest = checked[d];
+      if (checked[d] > most) most = checked[d];
+      bypass_total += bypassed[d];
+      if (d != 2) bypass_elsewhere += bypassed[d];
     end
     boundaries_covered = 0;
     for (int i = 0; i < 128; i++) begin
       if (boundary_seen[i]) boundaries_covered++;
     end
-    $display("samples checked: %0d, bypass reads: %0d, boundary cases: %0d of 128", total(), bypass_reads,
-             boundaries_covered);
-    if (idle_clocks_even + idle_clocks_odd != 0) begin
-      $display("macro clock edges without an access: %0d", idle_clocks_even + idle_clocks_odd);
+    handovers_covered = 0;
+    for (int i = 0; i < 32; i++) begin
+      if (handover_seen[i]) handovers_covered++;
     end
-    if (scan_writes != 0 || scan_clocks == 0) begin
-      $display("scan shift: %0d clock edges, %0d accesses", scan_clocks, scan_writes);
+    zeros_covered = 0;
+    for (int s = 0; s < 8; s++) begin
+      for (int p = 0; p < LONGEST; p++) begin
+        if (zero_seen[s][p]) zeros_covered++;
+      end
     end
+
+    $display("cycles: %0d, samples checked: %0d, %0d unmasked, %0d to %0d per delay", cycle, total, total_unmasked,
+             fewest, most);
+    $display("boundary cases: %0d of 128", boundaries_covered);
+    $display("handovers between subcarriers 3 and 4: %0d of 32, top bit changes back to back: %0d",
+             handovers_covered, top_changes);
+    $display("positions 0 to 127 read as zero at delay 128: %0d of 1024", zeros_covered);
+    $display("ring turns without a reset: at least %0d per subcarrier, odd cut-offs just before a turn: %0d",
+             fewest_wraps, wrap_give_backs);
+    $display("bypass reads: %0d, %0d not at delay 2, %0d in consecutive slots", bypass_total,
+             bypass_elsewhere, close_bypasses);
+    $display("longest wait of a pair: %0d slots, pairs dropped: %0d", longest_wait, dropped_pairs);
+    $display("history macros found: %0d", history_probe::macros);
+    for (int m = 0; m < 4; m++) begin
+      bank_name = m % 2 == 0 ? "even" : "odd";
+      macro_name = owner[m] < 0 ? "not seen" : history_probe::path[owner[m]];
+      $display("macro %0d (%s bank, subcarriers %0d to %0d): %0d accesses, %0d clock edges, %s", m, bank_name,
+               4 * (m / 2), 4 * (m / 2) + 3, accesses[m], edges[m], macro_name);
+    end
+    clock_errors = idle_clocks + stray_accesses + wrong_macro + wrong_access + missed_accesses + shared_bank;
+    $display("clock edges without an access: %0d, accesses off the reference: %0d, in the wrong macro: %0d",
+             idle_clocks, stray_accesses, wrong_macro);
+    $display("accesses with a wrong address or data: %0d, missed: %0d, on both macros of a bank: %0d",
+             wrong_access, missed_accesses, shared_bank);
+    $display("scan shift: %0d cycles, %0d macro clock edges, %0d accesses", scan_cycles, scan_clocks,
+             scan_accesses);
     $display("delays checked: %0d passed, %0d failed", passed, failing);
-    if (failing != 0 || boundaries_covered != 128 || idle_clocks_even + idle_clocks_odd != 0 || scan_writes != 0
-        || scan_clocks == 0) begin
+
+    schedule_errors = dropped_pairs + bypass_elsewhere + close_bypasses + (longest_wait > 3 ? 1 : 0);
+    for (int m = 0; m < 4; m++) begin
+      if (accesses[m] == 0 || edges[m] != accesses[m]) clock_errors++;
+    end
+    if (failing != 0 || boundaries_covered != 128 || handovers_covered != 32 || zeros_covered != 1024
+        || fewest_wraps < 4 || wrap_give_backs == 0 || bypass_total == 0 || schedule_errors != 0
+        || history_probe::macros != 4 || clock_errors != 0 || scan_accesses != 0
+        || scan_cycles == 0 || scan_clocks != 4 * scan_cycles) begin
       $fatal(1, "history_copy_tb FAILED");
     end
+    $display("history_copy_tb PASSED");
     $finish(0);
   end
 
-  function automatic int total();
-    int sum;
-    sum = 0;
-    for (int d = 2; d <= 64; d++) begin
-      sum += checked[d];
-    end
-    return sum;
-  endfunction
-
   // Watchdog
   initial begin
-    #20000000;
+    #40000000;
     $fatal(1, "history_copy_tb: watchdog expired");
   end
 
diff --git a/tests/history/run.sh b/tests/history/run.sh
index bf6f130..4106f38 100755
--- a/tests/history/run.sh
+++ b/tests/history/run.sh
@@ -6,13 +6,10 @@ root=$(cd "$(dirname "$0")/../.." && pwd)
 build="$root/build/history"
 mkdir -p "$build"
 
-verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --x-initial unique \
+# Modules are found by file name in rtl/ and tb/models/, so a new wrapper needs no change here.
+verilator --binary --timing --assert -j 3 -Wno-fatal --timescale 1ns/1ps --x-initial unique \
   --top-module history_copy_tb --Mdir "$build/obj" -o history_copy_tb \
-  "$root/rtl/clock_gate.sv" \
-  "$root/rtl/history_ram.sv" \
-  "$root/rtl/history_copy.sv" \
-  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
-  "$root/tb/models/fakeram_256x64.sv" \
+  -y "$root/rtl" -y "$root/tb/models" +libext+.sv \
   "$root/tests/history/history_copy_tb.sv" \
   > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
 
