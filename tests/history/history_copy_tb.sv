// Unit testbench of history_copy against a reference ring

module history_copy_tb;

  localparam int BURST = 32;
  localparam int BURSTS_PER_ORDER = 40;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_first = 1'b0;
  logic [2:0]  sym_subcarrier = '0;
  logic [6:0]  sym_ring = '0;
  logic [6:0]  sym_fill = '0;
  logic [31:0] sym_data = '0;
  logic [6:0]  delay = 7'd2;
  logic [31:0] sample;

  history_copy dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_first      (sym_first),
    .sym_subcarrier (sym_subcarrier),
    .sym_ring       (sym_ring),
    .sym_fill       (sym_fill),
    .sym_data       (sym_data),
    .delay          (delay),
    .sample         (sample)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Reference ring and stream state
  logic [31:0] ring [8][128];
  int          stored [8];
  int          last_subcarrier;
  int          last_start;
  int          cycle;

  // Expected samples, by the cycle in which their symbol was offered
  logic        expect_valid [8];
  logic [31:0] expect_data [8];
  int          expect_delay [8];
  logic        expect_masked [8];

  // Results
  int checked [65];
  int unmasked [65];
  int failed [65];
  int mismatches;
  int bypass_reads;
  int idle_clocks_even;
  int idle_clocks_odd;
  int scan_writes;
  int scan_clocks;
  logic recording;

  // Back-to-back burst boundaries seen, by previous delay, previous last position, delay and start, modulo 4
  logic boundary_seen [128];
  logic previous_valid;
  int   previous_delay;
  int   previous_position;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bypass use, read from inside the design to show that the path is exercised
  always @(posedge clk) begin
    if (rst_n && dut.bypass_hit) begin
      bypass_reads <= bypass_reads + 1;
    end
  end

  // Each macro clock edge must carry an access, except in scan shift
  always @(posedge dut.bank[0].u_history_ram.gated_clk) begin
    if (!scan_en && !dut.bank[0].u_history_ram.chip_enable) idle_clocks_even <= idle_clocks_even + 1;
    if (scan_en) scan_clocks <= scan_clocks + 1;
    if (scan_en && dut.bank[0].u_history_ram.chip_enable) scan_writes <= scan_writes + 1;
  end

  always @(posedge dut.bank[1].u_history_ram.gated_clk) begin
    if (!scan_en && !dut.bank[1].u_history_ram.chip_enable) idle_clocks_odd <= idle_clocks_odd + 1;
  end

  // One cycle: check the sample of the symbol offered three cycles ago, then drive this cycle
  task automatic step(input logic valid, input logic first, input int subcarrier, input int symbol_delay,
                      input logic [31:0] data);
    int slot;
    int position;
    int source;

    @(negedge clk);
    slot = (cycle - 3) & 7;
    if (expect_valid[slot]) begin
      checked[expect_delay[slot]]++;
      if (!expect_masked[slot]) unmasked[expect_delay[slot]]++;
      if (sample !== expect_data[slot]) begin
        failed[expect_delay[slot]]++;
        mismatches++;
        if (mismatches <= 10) begin
          $display("mismatch at cycle %0d: delay %0d, sample %08x, expected %08x", cycle,
                   expect_delay[slot], sample, expect_data[slot]);
        end
      end
    end
    expect_valid[slot] = 1'b0;

    slot = cycle & 7;
    sym_valid = valid;
    sym_first = valid && first;
    sym_data = valid ? data : $urandom();
    if (valid) begin
      position = stored[subcarrier];
      if (first && previous_valid) begin
        boundary_seen[32 * (previous_delay % 4) + 8 * (previous_position % 4) + 2 * (symbol_delay % 4)
                      + (position % 4) / 2] = 1'b1;
      end
      previous_delay = symbol_delay;
      previous_position = position;
      expect_valid[slot] = recording;
      source = position - symbol_delay;
      sym_subcarrier = 3'(subcarrier);
      sym_ring = 7'(position);
      sym_fill = 7'(position > 127 ? 127 : position);
      delay = 7'(symbol_delay);
      expect_delay[slot] = symbol_delay;
      expect_masked[slot] = source < 0;
      expect_data[slot] = source < 0 ? 32'd0 : ring[subcarrier][source & 127];
      ring[subcarrier][position & 127] = data;
      stored[subcarrier] = position + 1;
    end else begin
      sym_subcarrier = 3'($urandom());
      sym_ring = 7'($urandom());
      sym_fill = 7'($urandom());
    end
    previous_valid = valid;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0, 0, 2, '0);
    end
  endtask

  // Reset from any point of the stream, as the upstream reset does
  task automatic reset_stream();
    idle(3);
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    for (int s = 0; s < 8; s++) begin
      stored[s] = 0;
    end
    last_subcarrier = -1;
    last_start = -1000;
  endtask

  // Gap before a symbol, by pattern
  function automatic int gap(input int pattern, input int index, input int length);
    case (pattern)
      0: return 0;
      1: return ($urandom_range(0, 9) == 0) ? 1 : 0;
      2: return $urandom_range(0, 1);
      3: return 1;
      4: return ($urandom_range(0, 15) == 0) ? $urandom_range(2, 20) : 0;
      5: return (index % 2 == 1) ? 1 : 0;
      6: return (index % 2 == 0) ? 1 : 0;
      7: return (index % 4 == 3) ? $urandom_range(1, 3) : 0;
      8: return $urandom_range(0, 3);
      // A cut-off burst stretched so that the next one can follow its last symbol at once
      default: return (index == length - 1) ? BURST - length : 0;
    endcase
  endfunction

  // One burst of a subcarrier, possibly cut off
  task automatic play(input int subcarrier, input int symbol_delay, input int length, input int pattern);
    int base;

    while (cycle + 1 - last_start < BURST) begin
      step(1'b0, 1'b0, 0, 2, '0);
    end

    base = stored[subcarrier];
    last_start = cycle + 1;
    last_subcarrier = subcarrier;
    for (int i = 0; i < length; i++) begin
      if (i > 0) idle(gap(pattern, i, length));
      step(1'b1, i == 0, subcarrier, symbol_delay, $urandom());
    end

    // A cut-off burst keeps its completed pairs only
    stored[subcarrier] = base + (length & ~1);
  endtask

  // One burst of the next subcarrier in the given order
  task automatic burst(input int order, input int symbol_delay, input int length, input int pattern);
    int subcarrier;

    case (order)
      0: subcarrier = (last_subcarrier + 1) & 7;
      1: subcarrier = (last_subcarrier + 7) & 7;
      default: begin
        do begin
          subcarrier = $urandom_range(0, 7);
        end while (subcarrier == last_subcarrier);
      end
    endcase
    play(subcarrier, symbol_delay, length, pattern);
  endtask

  // Bursts around one delay, with delay changes, cut-offs and gaps
  task automatic focus(input int focus_delay, input int order);
    int symbol_delay;
    int length;
    int pattern;

    for (int b = 0; b < BURSTS_PER_ORDER; b++) begin
      symbol_delay = ($urandom_range(0, 4) < 3) ? focus_delay : $urandom_range(2, 64);
      length = ($urandom_range(0, 3) == 0) ? $urandom_range(1, BURST - 1) : BURST;
      pattern = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 9);
      burst(order, symbol_delay, length, pattern);
      if ($urandom_range(0, 4) == 0) idle($urandom_range(1, 40));
    end
  endtask

  // Burst boundaries into one delay: every residue of the previous delay, and full and cut-off bursts
  // followed at once by the next. Cut-off lengths of 30 and 2 move their subcarrier's later starts by two
  // positions, so both starts modulo 4 come up.
  task automatic boundaries(input int focus_delay, input int order);
    int lengths [6] = '{BURST, BURST - 1, BURST - 2, 3, 2, 1};
    int previous_delay;
    int length;

    for (int residue = 0; residue < 4; residue++) begin
      for (int l = 0; l < 6; l++) begin
        previous_delay = 4 * $urandom_range(1, 15) + residue;
        length = lengths[l];
        burst(order, previous_delay, length, length == BURST ? 0 : 9);
        burst(order, focus_delay, BURST, ($urandom_range(0, 2) == 0) ? $urandom_range(1, 8) : 0);
      end
    end
  endtask

  initial begin
    int passed;
    int failing;
    int boundaries_covered;

    for (int s = 0; s < 8; s++) begin
      stored[s] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      expect_valid[i] = 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      boundary_seen[i] = 1'b0;
    end
    previous_valid = 1'b0;
    cycle = 0;
    recording = 1'b1;
    last_subcarrier = -1;
    last_start = -1000;
    mismatches = 0;
    bypass_reads = 0;
    idle_clocks_even = 0;
    idle_clocks_odd = 0;
    scan_writes = 0;
    scan_clocks = 0;

    rst_n = 1'b0;
    idle(5);
    rst_n = 1'b1;

    // Design review case R8: a pair of subcarrier 2 against the first read of subcarrier 3 at delay 6
    play(2, 6, BURST, 0);
    play(3, 6, BURST, 0);

    // Delay 5 leaves a pair waiting into a burst of delay 2, which then reads every pair from the buffer
    play(2, 5, BURST, 0);
    play(3, 2, BURST, 0);

    // Every delay in each burst order
    for (int d = 2; d <= 64; d++) begin
      for (int order = 0; order < 3; order++) begin
        focus(d, order);
        boundaries(d, order);
        if ($urandom_range(0, 7) == 0) reset_stream();
      end
    end

    // Reset in mid-burst, then stale contents must stay masked
    burst(2, 2, 17, 0);
    reset_stream();
    for (int b = 0; b < 16; b++) begin
      burst(2, $urandom_range(2, 64), BURST, 0);
    end
    idle(4);

    // Scan shift clocks the macros but must not access them
    recording = 1'b0;
    scan_en = 1'b1;
    for (int i = 0; i < 16; i++) begin
      step(1'b1, i == 0, 0, 2, $urandom());
    end
    scan_en = 1'b0;
    idle(4);

    passed = 0;
    failing = 0;
    for (int d = 2; d <= 64; d++) begin
      if (failed[d] == 0 && unmasked[d] >= 100) passed++;
      else failing++;
      if (unmasked[d] < 100) $display("delay %0d: only %0d unmasked samples", d, unmasked[d]);
    end
    boundaries_covered = 0;
    for (int i = 0; i < 128; i++) begin
      if (boundary_seen[i]) boundaries_covered++;
    end
    $display("samples checked: %0d, bypass reads: %0d, boundary cases: %0d of 128", total(), bypass_reads,
             boundaries_covered);
    if (idle_clocks_even + idle_clocks_odd != 0) begin
      $display("macro clock edges without an access: %0d", idle_clocks_even + idle_clocks_odd);
    end
    if (scan_writes != 0 || scan_clocks == 0) begin
      $display("scan shift: %0d clock edges, %0d accesses", scan_clocks, scan_writes);
    end
    $display("delays checked: %0d passed, %0d failed", passed, failing);
    if (failing != 0 || boundaries_covered != 128 || idle_clocks_even + idle_clocks_odd != 0 || scan_writes != 0
        || scan_clocks == 0) begin
      $fatal(1, "history_copy_tb FAILED");
    end
    $finish(0);
  end

  function automatic int total();
    int sum;
    sum = 0;
    for (int d = 2; d <= 64; d++) begin
      sum += checked[d];
    end
    return sum;
  endfunction

  // Watchdog
  initial begin
    #20000000;
    $fatal(1, "history_copy_tb: watchdog expired");
  end

endmodule
