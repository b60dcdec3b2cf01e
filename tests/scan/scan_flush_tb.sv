// Scan shift through every chain of the netlist
module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 64;
  localparam int PRINT_LIMIT = 5;

  // scan_in starts unknown, so the first known bit at scan_out measures the chain
  logic        clk = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;
  wire         in_ready;
  wire         out_valid;
  wire         out_config;
  wire         out_burst_start;
  wire  [2:0]  out_subcarrier;
  wire  [39:0] out_data;

  // Shift mode: scan_en high, functional inputs quiet
  balas_req dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .in_valid        (1'b0),
    .in_config       (1'b0),
    .in_burst_start  (1'b0),
    .in_subcarrier   (3'd0),
    .in_data         (32'd0),
    .in_ready        (in_ready),
    .out_valid       (out_valid),
    .out_config      (out_config),
    .out_burst_start (out_burst_start),
    .out_subcarrier  (out_subcarrier),
    .out_data        (out_data),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_known [CHAINS];
  bit pattern [CHAINS][$];

  // One xorshift stream per chain, each from its own seed
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    automatic int chains = 0;
    automatic int longest = 0;
    automatic int shifts = 0;
    automatic int value = 0;
    automatic bit [31:0] state [CHAINS];
    automatic bit failed = 1'b0;
    automatic string problem = "";

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      problem = $sformatf("+chains=%0d expected", CHAINS);
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), length[i]) || length[i] < 1)
        problem = $sformatf("no length for chain %0d", i);
      if (!$value$plusargs($sformatf("invert_%0d=%%d", i), value))
        problem = $sformatf("no parity for chain %0d", i);
      invert[i] = value[0];
      if (length[i] > longest)
        longest = length[i];
      state[i] = 32'h9E37_79B9 * (i + 1);
      compared[i] = 0;
      mismatches[i] = 0;
      first_known[i] = -1;
    end
    if (problem != "") begin
      $display("SCAN FAIL %s", problem);
      $finish;
    end

    // Every flop of the longest chain sees a full chain length of pattern bits
    shifts = 2 * longest + EXTRA_BITS;
    for (int i = 0; i < CHAINS; i++)
      for (int s = 0; s < shifts; s++) begin
        state[i] = next_state(state[i]);
        pattern[i].push_back(state[i][31]);
      end
    $display("shifting %0d bits at %0.1f ns", shifts, PERIOD_NS);

    // At sample s, scan_out shows the bit driven L samples earlier
    for (int s = 0; s <= shifts; s++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (first_known[i] < 0 && !$isunknown(scan_out[i]))
          first_known[i] = s;
        if (s >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (pattern[i][s - length[i]] ^ invert[i])) begin
            if (mismatches[i] < PRINT_LIMIT)
              $display("chain %0d, shift %0d: scan_out %b, expected %b", i, s, scan_out[i],
                       pattern[i][s - length[i]] ^ invert[i]);
            mismatches[i]++;
          end
        end
      end
      if (s < shifts)
        for (int i = 0; i < CHAINS; i++)
          scan_in[i] = pattern[i][s];
    end

    $display("%5s %6s %10s %11s %9s %10s", "chain", "flops", "parity", "first known", "compared", "mismatches");
    for (int i = 0; i < CHAINS; i++) begin
      $display("%5d %6d %10s %11d %9d %10d", i, length[i], invert[i] ? "inverting" : "direct", first_known[i],
               compared[i], mismatches[i]);
      if (mismatches[i] > 0 || compared[i] == 0 || first_known[i] != length[i])
        failed = 1'b1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
