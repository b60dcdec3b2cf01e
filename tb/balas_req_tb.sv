// Balas-REQ top-level testbench

// The size comes from the same define as the RTL's default, since the bench may not override parameters
`ifndef BALAS_REQ_TAPS_PER_ARM
`define BALAS_REQ_TAPS_PER_ARM 2
`endif

module balas_req_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Output latency L = F + 4 and the adaptation loop
  localparam int TAPS_PER_ARM = `BALAS_REQ_TAPS_PER_ARM;
  localparam int DEFAULT_TAPS = 2;
  localparam int FRONT_END = (2 * TAPS_PER_ARM + 2 > 6) ? 2 * TAPS_PER_ARM + 2 : 6;
  localparam int LATENCY = FRONT_END + 4;
  localparam int LOOP_CYCLES = 8;
  localparam int LOOP_LIMIT = 10;

  localparam int MAX_LINES = 1 << 17;
  localparam int RING = 64;
  localparam int PRINT_LIMIT = 20;
  localparam int MIN_RESET = 4;
  localparam int BURST_LENGTH = 32;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_config = 1'b0;
  logic        in_burst_start = 1'b0;
  logic [2:0]  in_subcarrier = '0;
  logic [31:0] in_data = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         in_ready;
  wire         out_valid;
  wire         out_config;
  wire         out_burst_start;
  wire  [2:0]  out_subcarrier;
  wire  [39:0] out_data;
  wire  [7:0]  scan_out;

  balas_req dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_config       (in_config),
    .in_burst_start  (in_burst_start),
    .in_subcarrier   (in_subcarrier),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .out_valid       (out_valid),
    .out_config      (out_config),
    .out_burst_start (out_burst_start),
    .out_subcarrier  (out_subcarrier),
    .out_data        (out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clock
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run state and counters
  int cycle = -1;
  int watchdog_cycles = 200000;
  int armed_from = -1;
  int low_run = 0;
  int mismatches = 0;
  int violations = 0;
  int printed = 0;
  int cycles_driven = 0;
  int checked_cycles = 0;
  int resets = 0;
  int symbols_offered = 0;
  int symbols_accepted = 0;
  int symbols_discarded = 0;
  int bursts = 0;
  int bursts_cut = 0;
  int protocol_errors = 0;
  int reads_offered = 0;
  int reads_predicted = 0;
  int writes_offered = 0;
  int symbols_expected = 0;
  int symbols_seen = 0;
  int readbacks_seen = 0;
  int first_symbol_cycle = -1;
  int last_symbol_cycle = -1;
  bit case_complete = 1'b0;
  string problem = "";

  // Model vectors
  logic [40:0] in_lines [MAX_LINES];
  logic [48:0] out_lines [MAX_LINES];
  int line_count = 0;
  string case_folder = "tests/cases";

  // Tail convergence: TAIL_GAIN_USED readbacks against the channel's gains
  logic [16:0] true_gain [8];
  bit          converge_case = 1'b0;
  logic [15:0] used_value [8];
  bit [7:0]    used_seen = '0;
  int          residuals [$];

  // Reset history and the word each offered cycle should produce
  bit          reset_seen [RING];
  bit          word_leaves [RING];
  bit          word_config [RING];
  bit          word_first [RING];
  logic [2:0]  word_subcarrier [RING];
  logic [39:0] word_data [RING];
  logic [39:0] word_mask [RING];

  initial begin
    for (int i = 0; i < RING; i++) begin
      reset_seen[i] = 1'b0;
      word_leaves[i] = 1'b0;
      word_config[i] = 1'b0;
      word_first[i] = 1'b0;
      word_subcarrier[i] = '0;
      word_data[i] = '0;
      word_mask[i] = '0;
    end
  end

  // Burst framing state
  bit       burst_open = 1'b0;
  int       position = 0;
  bit [2:0] burst_subcarrier = '0;
  bit       have_last = 1'b0;
  bit [2:0] last_subcarrier = '0;
  int       last_start = 0;
  bit       burst_since_reset = 1'b0;
  bit       status_error = 1'b0;

  // Register shadow
  logic [15:0] register_value [128];
  bit          register_known [128];

  // Latency probe
  bit          identity_expected = 1'b0;
  int          probe_cycle = -1;
  bit          probe_left = 1'b0;
  logic [39:0] probe_data = '0;

  function automatic bit reset_high(int t);
    if (t < 0)
      return 1'b0;
    return reset_seen[t % RING];
  endfunction

  function automatic void report(bit from_vectors, string text);
    if (from_vectors)
      mismatches++;
    else
      violations++;
    if (printed < PRINT_LIMIT)
      $display("cycle %0d: %s", cycle, text);
    else if (printed == PRINT_LIMIT)
      $display("cycle %0d: further errors are counted but not printed", cycle);
    printed++;
  endfunction

  // Registers at reset
  function automatic void register_reset();
    for (int a = 0; a < 128; a++) begin
      register_value[a] = '0;
      register_known[a] = 1'b1;
    end
    register_value[7'h00] = 16'h0003;
    register_value[7'h03] = 16'h00A6;
    register_value[7'h04] = 16'd8;
    register_value[7'h05] = 16'd16;
    register_value[7'h06] = 16'd24;
    register_value[7'h07] = 16'd32;
    register_value[7'h08] = 16'd1152;
    register_value[7'h09] = 16'd5760;
    register_value[7'h0A] = 16'd10368;
    register_value[7'h0B] = 16'd3456;
    register_value[7'h0C] = 16'd8064;
    for (int a = 'h20; a < 'h40; a++)
      register_value[a] = 16'h7F00;
    register_value[7'h40] = 16'd16384;
    register_value[7'h52] = 16'd16384;
  endfunction

  function automatic void framing_reset();
    burst_open = 1'b0;
    position = 0;
    have_last = 1'b0;
    burst_since_reset = 1'b0;
    status_error = 1'b0;
    register_reset();
  endfunction

  function automatic void register_write(logic [6:0] address, logic [15:0] data);
    int tap;
    case (address) inside
      7'h00: register_value[address] = data & 16'h0003;
      7'h01: if (data[0]) status_error = 1'b0;
      7'h03: register_value[address] = data & 16'h00FF;
      [7'h04:7'h07]: begin
        if (data[6:0] < 2)
          register_value[address] = 16'd2;
        else if (data[6:0] > 64)
          register_value[address] = 16'd64;
        else
          register_value[address] = {9'd0, data[6:0]};
      end
      [7'h08:7'h0C], [7'h10:7'h17], [7'h20:7'h3F]: begin
        register_value[address] = data;
        register_known[address] = 1'b1;
      end
      [7'h40:7'h57]: begin
        tap = (int'(address) - 'h40) / 2;
        if (tap % 3 < TAPS_PER_ARM)
          register_value[address] = data;
      end
      default: ;
    endcase
  endfunction

  function automatic logic [15:0] register_read(logic [6:0] address);
    if (address == 7'h01)
      return {15'd0, status_error};
    return register_value[address];
  endfunction

  // Burst start in stream order: the burst rotates the gains in force, then a subcarrier 0 start closes the round
  function automatic void burst_opens(int t);
    for (int a = 0; a < 8; a++) begin
      register_value[7'(24 + a)] = register_value[7'(16 + a)];
      register_known[7'(24 + a)] = register_known[7'(16 + a)];
    end
    if (in_subcarrier == 3'd0 && burst_since_reset && register_value[7'h00][1])
      for (int a = 0; a < 8; a++)
        register_known[7'(16 + a)] = 1'b0;
    burst_open = 1'b1;
    position = 0;
    burst_subcarrier = in_subcarrier;
    have_last = 1'b1;
    last_subcarrier = in_subcarrier;
    last_start = t;
    burst_since_reset = 1'b1;
    bursts++;
  endfunction

  function automatic void protocol_error();
    protocol_errors++;
    status_error = 1'b1;
    if (burst_open)
      bursts_cut++;
    burst_open = 1'b0;
  endfunction

  function automatic logic [39:0] identity_output(logic [31:0] x);
    return {x[31:24], 2'b00, x[23:16], 2'b00, x[15:8], 2'b00, x[7:0], 2'b00};
  endfunction

  function automatic void accept_symbol(int t);
    int slot = t % RING;
    word_leaves[slot] = 1'b1;
    word_first[slot] = (position == 0);
    word_subcarrier[slot] = in_subcarrier;
    word_data[slot] = identity_output(in_data);
    word_mask[slot] = identity_expected ? '1 : '0;
    symbols_accepted++;
    position++;
    if (position == BURST_LENGTH)
      burst_open = 1'b0;
  endfunction

  function automatic void judge_symbol(int t);
    symbols_offered++;
    if (burst_open) begin
      if (!in_burst_start && in_subcarrier == burst_subcarrier)
        accept_symbol(t);
      else
        protocol_error();
    end else if (!in_burst_start) begin
      symbols_discarded++;
    end else if (have_last && in_subcarrier == last_subcarrier) begin
      protocol_error();
    end else if (have_last && t - last_start < BURST_LENGTH) begin
      protocol_error();
    end else begin
      burst_opens(t);
      accept_symbol(t);
    end
  endfunction

  function automatic void packet(int t);
    int slot = t % RING;
    logic [6:0] address = in_data[30:24];
    if (in_data[31]) begin
      reads_offered++;
      word_leaves[slot] = 1'b1;
      word_config[slot] = 1'b1;
      word_data[slot] = {1'b0, address, 16'd0, register_read(address)};
      word_mask[slot] = register_known[address] ? '1 : 40'hFF_FFFF_0000;
      reads_predicted += register_known[address];
    end else begin
      writes_offered++;
      register_write(address, in_data[15:0]);
    end
  endfunction

  // Framing tracker
  // It takes the inputs of cycle t at the edge that ends it. S1 judges word t a cycle later, under rst_n of t - 2.
  function automatic void track(int t);
    int slot = t % RING;
    reset_seen[slot] = (rst_n === 1'b1);
    word_leaves[slot] = 1'b0;
    word_config[slot] = 1'b0;
    word_first[slot] = 1'b0;
    word_subcarrier[slot] = '0;
    word_data[slot] = '0;
    word_mask[slot] = '0;

    if (rst_n === 1'b1) begin
      low_run = 0;
    end else begin
      low_run++;
      if (low_run == MIN_RESET) begin
        resets++;
        if (armed_from < 0)
          armed_from = t + 1;
      end
    end

    if (!reset_high(t - 2))
      framing_reset();
    else if (reset_high(t - 3) && in_valid === 1'b1)
      if (in_config === 1'b1)
        packet(t);
      else
        judge_symbol(t);
  endfunction

  always @(posedge clk) begin
    if (cycle >= 0)
      track(cycle);
    cycle = cycle + 1;
  end

  // Output checks, in the middle of each cycle
  function automatic void compare_field(string name, logic [39:0] expected, logic [39:0] actual);
    if (actual !== expected)
      report(1'b1, $sformatf("%s expected 0x%0h, got 0x%0h", name, expected, actual));
  endfunction

  function automatic void compare_vector(int t);
    logic [48:0] line = out_lines[t];
    if (!line[47])
      return;
    checked_cycles++;
    compare_field("in_ready", 40'(line[46]), 40'(in_ready));
    compare_field("out_valid", 40'(line[45]), 40'(out_valid));
    compare_field("out_config", 40'(line[44]), 40'(out_config));
    compare_field("out_burst_start", 40'(line[43]), 40'(out_burst_start));
    compare_field("out_subcarrier", 40'(line[42:40]), 40'(out_subcarrier));
    compare_field("out_data", line[39:0], out_data);
  endfunction

  function automatic void check_rules(int t);
    int word = t - LATENCY;
    int slot = (word < 0) ? 0 : word % RING;
    bit leaves;

    if (t >= 3 && in_ready !== reset_high(t - 3))
      report(1'b0, $sformatf("in_ready is %b, rst_n three cycles earlier was %b", in_ready, reset_high(t - 3)));

    if (armed_from < 0 || t < armed_from)
      return;

    if ($isunknown({in_ready, out_valid, out_config, out_burst_start, out_subcarrier, out_data}))
      report(1'b0, $sformatf("unknown output: valid %b config %b start %b subcarrier %b data %h",
                             out_valid, out_config, out_burst_start, out_subcarrier, out_data));
    if (out_valid === 1'b0 && out_data !== '0)
      report(1'b0, $sformatf("out_data 0x%0h while out_valid is low", out_data));

    // A word leaves L cycles after it was offered, unless a reset reached its stages on the way
    leaves = (word >= 0) && word_leaves[slot];
    for (int r = word - 3; r <= t - 4; r++)
      leaves = leaves && reset_high(r);

    if (out_valid !== leaves || (leaves && (out_config !== word_config[slot] || out_burst_start !== word_first[slot]
                                            || out_subcarrier !== word_subcarrier[slot])))
      report(1'b0, $sformatf("framing rules expect valid %b config %b start %b subcarrier %0d from cycle %0d, got %b %b %b %0d",
                             leaves, word_config[slot], word_first[slot], word_subcarrier[slot], word,
                             out_valid, out_config, out_burst_start, out_subcarrier));
    else if (leaves && (out_data & word_mask[slot]) !== (word_data[slot] & word_mask[slot]))
      report(1'b0, $sformatf("%s expected 0x%0h, got 0x%0h (word of cycle %0d)", word_config[slot] ? "readback" : "symbol",
                             word_data[slot], out_data, word));

    if (leaves && !word_config[slot])
      symbols_expected++;
    if (out_valid === 1'b1 && out_config === 1'b0) begin
      symbols_seen++;
      if (first_symbol_cycle < 0)
        first_symbol_cycle = t;
      last_symbol_cycle = t;
    end
    if (out_valid === 1'b1 && out_config === 1'b1)
      readbacks_seen++;
  endfunction

  // Residual echo of one complete read of TAIL_GAIN_USED, as the sum of |G - G_true| over both parts of every tap
  function automatic void collect_used();
    int index;
    int total;
    if (!(out_valid === 1'b1 && out_config === 1'b1 && out_data[38:35] == 4'b0011))
      return;
    index = int'(out_data[34:32]);
    used_value[index] = out_data[15:0];
    used_seen[index] = 1'b1;
    if (index == 7) begin
      if (used_seen == 8'hFF) begin
        total = 0;
        for (int a = 0; a < 8; a++)
          total += abs_difference(int'(signed'(used_value[a])), int'(signed'(true_gain[a][15:0])));
        residuals.push_back(total);
      end
      used_seen = '0;
    end
  endfunction

  function automatic int abs_difference(int a, int b);
    return (a > b) ? a - b : b - a;
  endfunction

  always @(negedge clk) begin
    if (cycle >= 0) begin
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: still running after %0d cycles", cycle);
        $finish;
      end
      if (cycle < line_count)
        compare_vector(cycle);
      check_rules(cycle);
      if (converge_case)
        collect_used();
      if (cycle == probe_cycle) begin
        probe_left = (out_valid === 1'b1 && out_config === 1'b0);
        probe_data = out_data;
      end
    end
  end

  // Stimulus, applied at the falling edge
  task automatic drive(bit reset_n, bit valid, bit config_word, bit start, logic [2:0] subcarrier, logic [31:0] data);
    @(negedge clk);
    rst_n = reset_n;
    in_valid = valid;
    in_config = config_word;
    in_burst_start = start;
    in_subcarrier = subcarrier;
    in_data = data;
    cycles_driven++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b1, 1'b0, 1'b0, 1'b0, 3'd0, 32'd0);
  endtask

  task automatic hold_reset(int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 1'b0, 1'b0, 3'd0, 32'd0);
  endtask

  task automatic write_register(logic [6:0] address, logic [15:0] data);
    drive(1'b1, 1'b1, 1'b1, 1'b0, 3'd0, {1'b0, address, 8'd0, data});
  endtask

  task automatic send_symbol(bit start, logic [2:0] subcarrier, logic [31:0] data);
    drive(1'b1, 1'b1, 1'b0, start, subcarrier, data);
  endtask

  // Model vectors
  task automatic play_case(string name);
    string folder = (TAPS_PER_ARM == DEFAULT_TAPS) ? case_folder : $sformatf("%s/taps%0d", case_folder, TAPS_PER_ARM);
    string in_path = {folder, "/", name, ".in.hex"};
    string out_path = {folder, "/", name, ".out.hex"};
    string gains_path = {folder, "/", name, ".gains.hex"};
    int file;

    // A run may take the channel's gains from another file, which the bench's self-test uses
    void'($value$plusargs("gains=%s", gains_path));

    foreach (in_lines[i]) begin
      in_lines[i] = {1'b1, 40'd0};
      out_lines[i] = {1'b1, 48'd0};
    end

    file = $fopen(in_path, "r");
    if (file == 0) begin
      problem = {"cannot read ", in_path};
      return;
    end
    $fclose(file);
    file = $fopen(out_path, "r");
    if (file == 0) begin
      problem = {"cannot read ", out_path};
      return;
    end
    $fclose(file);
    $readmemh(in_path, in_lines);
    $readmemh(out_path, out_lines);

    line_count = -1;
    for (int i = 0; i < MAX_LINES && line_count < 0; i++) begin
      if (in_lines[i][40] !== 1'b0) begin
        problem = $sformatf("%s has no end marker (line %0d missing or unreadable)", in_path, i);
        return;
      end
      if (in_lines[i][39] === 1'b1)
        line_count = i;
    end
    if (line_count < 0) begin
      problem = $sformatf("%s has no end marker in %0d lines", in_path, MAX_LINES);
      return;
    end
    if (int'(in_lines[line_count][1:0]) != TAPS_PER_ARM) begin
      problem = $sformatf("%s was written for TAPS_PER_ARM %0d, the bench runs %0d", in_path,
                          in_lines[line_count][1:0], TAPS_PER_ARM);
      return;
    end
    for (int i = 0; i < line_count; i++)
      if (out_lines[i][48] !== 1'b0) begin
        problem = $sformatf("%s ends or is unreadable at line %0d of %0d", out_path, i, line_count);
        line_count = 0;
        return;
      end
    $display("case %s: %0d cycles at TAPS_PER_ARM %0d", name, line_count, TAPS_PER_ARM);
    watchdog_cycles = line_count + 16;

    // A convergence case must come with the channel's gains
    if (name.len() >= 13 && name.substr(0, 12) == "tail_converge") begin
      foreach (true_gain[a])
        true_gain[a] = {1'b1, 16'd0};
      file = $fopen(gains_path, "r");
      if (file == 0) begin
        problem = {"cannot read ", gains_path};
        return;
      end
      $fclose(file);
      $readmemh(gains_path, true_gain);
      foreach (true_gain[a])
        if (true_gain[a][16] !== 1'b0) begin
          problem = $sformatf("%s has no value for TAIL_GAIN_USED %0d", gains_path, a);
          return;
        end
      converge_case = 1'b1;
    end

    for (int i = 0; i < line_count; i++) begin
      drive(in_lines[i][38], in_lines[i][37], in_lines[i][36], in_lines[i][35], in_lines[i][34:32], in_lines[i][31:0]);
      if (cycle != i) begin
        problem = $sformatf("stimulus line %0d went out in cycle %0d", i, cycle);
        return;
      end
    end
    @(posedge clk);
    case_complete = 1'b1;
  endtask

  // Adaptation latency at the ports
  // Each trial resets the block, sets the short step mu_s to 0, turns tail adaptation off and leaves the tail gains
  // at 0, so there are no echoes and one update moves a tap by its whole product. A burst of subcarrier 0 then carries
  // symbol A in cycle t0, symbol B in t0 + 1 and the probe P in t0 + k, with idle cycles between B and P. The trial
  // runs twice, once with A far outside the outer radius (a large error that halves the xx tap) and once with A on
  // the inner radius (no error). B sits on the inner radius and is filtered before any update, so its error is zero
  // in both, and P's filter sees u_P and u_B only. P's output can therefore differ between the two only through A's
  // update, and the first k at which it differs is the latency. k starts at 2, since a probe right after A would hold
  // u_A in its delay line and differ for that reason alone.
  localparam logic [31:0] FAR_SYMBOL = 32'h7F7F1818;
  localparam logic [31:0] NEAR_SYMBOL = 32'h18181818;
  localparam logic [31:0] PROBE_SYMBOL = 32'h48481818;

  function automatic logic [31:0] constellation(int i);
    logic [7:0] level [4] = '{8'sd72, 8'sd24, -8'sd24, -8'sd72};
    return {level[i % 4], level[(i / 4) % 4], level[(i + 1) % 4], level[(i + 2) % 4]};
  endfunction

  task automatic probe_trial(int k, logic [31:0] first, output bit left, output logic [39:0] data);
    identity_expected = 1'b0;
    hold_reset(MIN_RESET);
    idle(3);
    identity_expected = (first == NEAR_SYMBOL);
    write_register(7'h03, 16'h00A0);
    write_register(7'h00, 16'h0001);
    idle(1);

    send_symbol(1'b1, 3'd0, first);
    send_symbol(1'b0, 3'd0, NEAR_SYMBOL);
    idle(k - 2);
    send_symbol(1'b0, 3'd0, PROBE_SYMBOL);
    probe_cycle = cycle + LATENCY;
    for (int i = 3; i < BURST_LENGTH; i++)
      send_symbol(1'b0, 3'd0, constellation(i));
    idle(LATENCY + 2);
    left = probe_left;
    data = probe_data;
  endtask

  task automatic measure_latency();
    bit          far_left;
    bit          near_left;
    logic [39:0] far_data;
    logic [39:0] near_data;
    int          first_seen = -1;
    bit          steady = 1'b1;

    watchdog_cycles = 4000;
    for (int k = 2; k <= 12; k++) begin
      probe_trial(k, FAR_SYMBOL, far_left, far_data);
      probe_trial(k, NEAR_SYMBOL, near_left, near_data);
      if (!far_left || !near_left) begin
        problem = $sformatf("the probe symbol did not leave in cycle t0 + %0d + L", k);
        return;
      end
      $display("latency probe k %0d: 0x%010h after a far symbol, 0x%010h after a near one", k, far_data, near_data);
      if (far_data !== near_data && first_seen < 0)
        first_seen = k;
      if (far_data === near_data && first_seen >= 0)
        steady = 1'b0;
    end
    hold_reset(MIN_RESET);
    idle(LATENCY + 4);
    identity_expected = 1'b0;

    if (first_seen < 0) begin
      problem = "no probe up to k = 12 saw the update of symbol A";
      return;
    end
    $display("FIGURE error_to_tap_cycles %0d", first_seen);
    if (first_seen > LOOP_LIMIT)
      problem = $sformatf("an error reaches the taps after %0d cycles, more than %0d", first_seen, LOOP_LIMIT);
    else if (first_seen < LOOP_CYCLES)
      problem = $sformatf("the update of symbol A was used %0d cycles later, before the %0d-cycle loop closed", first_seen, LOOP_CYCLES);
    else if (!steady)
      problem = "the update of symbol A was seen by one probe and lost at a later one";
    else
      case_complete = 1'b1;
  endtask

  // Convergence rule: until the residual first lies within an eighth of the first reading, every reading must be
  // at least a 32nd of the first below the one before it, and every later reading must stay within that band
  function automatic string convergence_failure();
    int  band;
    int  step;
    bit  settled = 1'b0;
    string text = "tail residual by round:";
    foreach (residuals[j])
      text = $sformatf("%s %0d", text, residuals[j]);
    $display("%s", text);
    if (residuals.size() < 4)
      return $sformatf("%0d complete readings of TAIL_GAIN_USED, at least 4 are needed", residuals.size());
    if (residuals[0] == 0)
      return "the first reading already holds the channel's gains";
    band = residuals[0] / 8;
    step = residuals[0] / 32;
    for (int j = 1; j < residuals.size(); j++) begin
      if (settled && residuals[j] > band)
        return $sformatf("reading %0d left the band: %0d > %0d", j, residuals[j], band);
      if (!settled && residuals[j] > residuals[j - 1] - step)
        return $sformatf("reading %0d did not shrink: %0d after %0d, step %0d", j, residuals[j], residuals[j - 1], step);
      if (residuals[j] <= band)
        settled = 1'b1;
    end
    if (!settled)
      return $sformatf("never within the band of %0d, last reading %0d", band, residuals[residuals.size() - 1]);
    return "";
  endfunction

  // Verdict
  initial begin
    string test;
    string convergence = "";
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    $display("run %s, clock period %0.3f ns", test, period_ns);
    register_reset();
    void'($value$plusargs("cases=%s", case_folder));

    if (test == "latency")
      measure_latency();
    else
      play_case(test);

    $display("counts: %0d cycles, %0d checked against the model, %0d resets", cycles_driven, checked_cycles, resets);
    $display("counts: %0d symbols offered, %0d accepted, %0d discarded, %0d out (%0d expected by the framing rules)",
             symbols_offered, symbols_accepted, symbols_discarded, symbols_seen, symbols_expected);
    $display("counts: %0d bursts, %0d cut off, %0d protocol errors", bursts, bursts_cut, protocol_errors);
    $display("counts: %0d writes, %0d reads (%0d values predicted), %0d readbacks out",
             writes_offered, reads_offered, reads_predicted, readbacks_seen);
    if (symbols_seen != symbols_expected)
      report(1'b0, $sformatf("%0d symbols left the block, the framing rules accept %0d", symbols_seen, symbols_expected));
    if (test == "workload" && first_symbol_cycle >= 0)
      $display("FIGURE symbols_per_cycle %0.4f", real'(symbols_seen) / real'(last_symbol_cycle - first_symbol_cycle + 1));
    if (test != "latency" && case_complete && checked_cycles == 0)
      problem = "no cycle of the case is checked";
    if (converge_case && case_complete)
      convergence = convergence_failure();

    // Every failure gets its own line, so that the convergence verdict shows beside any mismatch
    if (problem != "")
      $display("BENCH FAIL %s", problem);
    if (mismatches + violations > 0)
      $display("BENCH FAIL %0d mismatches against the model, %0d violations of the interface rules", mismatches, violations);
    if (convergence != "")
      $display("BENCH FAIL tail gains do not converge: %s", convergence);
    if (problem == "" && !case_complete)
      $display("BENCH FAIL the run did not complete");
    if (problem == "" && mismatches + violations == 0 && convergence == "" && case_complete)
      $display("BENCH PASS");
    $finish;
  end

endmodule
