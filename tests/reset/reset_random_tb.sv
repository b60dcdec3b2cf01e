// Minimum resets from a random start state, every output against the model's vectors
module reset_random_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 1 << 13;
  localparam int PRINT_LIMIT = 12;
  localparam int MIN_RESET = 4;
  localparam int READY_DELAY = 3;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_config = 1'b0;
  logic        in_burst_start = 1'b0;
  logic [2:0]  in_subcarrier = '0;
  logic [31:0] in_data = '0;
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
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // Cycle c runs from the rising edge at c - 0.5 ns to the one at c + 0.5 ns, so no edge comes before
  // cycle 0 and the reset in the vectors is the first thing that the block sees.
  always #0.5 clk = ~clk;

  logic [40:0] in_lines [MAX_LINES];
  logic [49:0] out_lines [MAX_LINES];
  int line_count = -1;
  int first_low = -1;
  int ready_from = -1;
  int judged_from = -1;
  int judged_cycles = 0;
  int words_judged = 0;
  int mismatches = 0;
  int printed = 0;
  int seed = -1;
  string problem = "";
  string verdict = "";

  function automatic void mismatch(int cycle, string name, logic [39:0] expected, logic [39:0] actual);
    mismatches++;
    if (printed < PRINT_LIMIT)
      $display("cycle %0d: %s expected 0x%0h, got 0x%0h", cycle, name, expected, actual);
    else if (printed == PRINT_LIMIT)
      $display("cycle %0d: further mismatches are counted but not printed", cycle);
    printed++;
  endfunction

  // Outputs in the middle of the cycle
  function automatic void judge(int cycle);
    logic [49:0] line = out_lines[cycle];
    if (cycle >= ready_from) begin
      if (in_ready !== line[46])
        mismatch(cycle, "in_ready", 40'(line[46]), 40'(in_ready));
    end
    if (cycle < judged_from)
      return;
    judged_cycles++;
    words_judged += line[45];
    if (out_valid !== line[45])
      mismatch(cycle, "out_valid", 40'(line[45]), 40'(out_valid));
    if (out_config !== line[44])
      mismatch(cycle, "out_config", 40'(line[44]), 40'(out_config));
    if (out_burst_start !== line[43])
      mismatch(cycle, "out_burst_start", 40'(line[43]), 40'(out_burst_start));
    if (out_subcarrier !== line[42:40])
      mismatch(cycle, "out_subcarrier", 40'(line[42:40]), 40'(out_subcarrier));
    if (out_data !== line[39:0])
      mismatch(cycle, "out_data", line[39:0], out_data);
  endfunction

  function automatic void load(string in_path, string out_path);
    int file;
    foreach (in_lines[i]) begin
      in_lines[i] = {1'b1, 40'd0};
      out_lines[i] = {1'b1, 49'd0};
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
    for (int i = 0; i < line_count; i++)
      if (out_lines[i][49] !== 1'b0) begin
        problem = $sformatf("%s ends or is unreadable at line %0d of %0d", out_path, i, line_count);
        return;
      end
    if (out_lines[line_count][49] !== 1'b1)
      problem = $sformatf("%s has more lines than the %0d cycles of %s", out_path, line_count, in_path);
  endfunction

  // Judged cycles, from the specification's reset rules
  // With f the first cycle of rst_n low, in_ready in cycle c is rst_n of c - 3, so it is known from f + 3.
  // The leaf registers hold 0 from f + 3, so every other output is a reset register from f + 4. The model's
  // check bits (48 for in_ready, 47 for the rest) must say the same, or the vectors are not trusted.
  function automatic void judged_cycles_from_reset(int judge_override);
    for (int i = 0; i < line_count && first_low < 0; i++)
      if (in_lines[i][38] === 1'b0)
        first_low = i;
    if (first_low < 0) begin
      problem = "the vectors never hold rst_n low";
      return;
    end
    ready_from = first_low + READY_DELAY;
    judged_from = first_low + MIN_RESET;
    for (int i = 0; i < line_count; i++)
      if (out_lines[i][48] !== (i >= ready_from) || out_lines[i][47] !== (i >= judged_from)) begin
        problem = $sformatf("the check bits of line %0d disagree with the reset rules", i);
        return;
      end

    // The self-test judges from an earlier cycle to show that the start state is really random.
    if (judge_override >= 0) begin
      ready_from = judge_override;
      judged_from = judge_override;
    end
  endfunction

  function automatic void apply(int i);
    {rst_n, in_valid, in_config, in_burst_start, in_subcarrier, in_data} = in_lines[i][38:0];
  endfunction

  initial begin
    string in_path;
    string out_path;
    int judge_override = -1;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("judge_from=%d", judge_override));
    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("out=%s", out_path))
      problem = "no +in= or +out= given";
    else
      load(in_path, out_path);
    if (problem == "")
      judged_cycles_from_reset(judge_override);
    if (problem != "") begin
      $error("RESET RANDOM FAIL %s", problem);
      $finish;
    end
    $display("vectors %s: %0d cycles, seed %0d, first cycle of rst_n low %0d", in_path, line_count, seed, first_low);

    // cycle 0 is driven before the first edge, every later cycle from its falling edge
    apply(0);
    judge(0);
    for (int i = 1; i < line_count; i++) begin
      @(negedge clk);
      judge(i);
      apply(i);
    end
    @(negedge clk);

    $display("judged: in_ready from cycle %0d, every other output from cycle %0d, %0d cycles, %0d words",
             ready_from, judged_from, judged_cycles, words_judged);
    if (judged_cycles == 0 || words_judged == 0)
      verdict = "no output of the vectors is judged";
    else if (mismatches > 0)
      verdict = $sformatf("mismatches against the model: %0d", mismatches);

    // A failing run also ends the simulator with an error, so neither the exit code nor the line alone passes it.
    if (verdict != "")
      $error("RESET RANDOM FAIL %s", verdict);
    else
      $display("RESET RANDOM PASS");
    $finish;
  end

endmodule
