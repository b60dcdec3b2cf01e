// Four-state run from an unknown start: control outputs must be known once reset has acted
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.0;
  localparam int MAX_LINES = 1 << 14;
  localparam int MIN_RESET = 4;
  localparam int PRINT_LIMIT = 10;

  // Inputs are unknown until the first driven cycle, as the demultiplexer's are before it starts
  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        in_valid = 1'bx;
  logic        in_config = 1'bx;
  logic        in_burst_start = 1'bx;
  logic [2:0]  in_subcarrier = 'x;
  logic [31:0] in_data = 'x;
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic [40:0] lines [MAX_LINES];

  int control_unknown = 0;
  int ready_unknown = 0;
  int idle_data_unknown = 0;
  int idle_data_nonzero = 0;
  int valid_data_unknown = 0;
  int words_out = 0;
  int printed = 0;

  function automatic void note(int cycle, string text);
    if (printed < PRINT_LIMIT)
      $display("cycle %0d: %s", cycle, text);
    else if (printed == PRINT_LIMIT)
      $display("cycle %0d: further cases are counted but not printed", cycle);
    printed++;
  endfunction

  // Outputs of one cycle, sampled in its middle
  function automatic void judge(int cycle, int first_low);
    if (cycle >= first_low + MIN_RESET - 1 && $isunknown(in_ready)) begin
      ready_unknown++;
      note(cycle, "in_ready unknown");
    end
    if (cycle < first_low + MIN_RESET)
      return;
    if ($isunknown({out_valid, out_config, out_burst_start, out_subcarrier})) begin
      control_unknown++;
      note(cycle, $sformatf("control outputs unknown: valid %b config %b start %b subcarrier %b",
                            out_valid, out_config, out_burst_start, out_subcarrier));
    end
    if (out_valid === 1'b0 && $isunknown(out_data)) begin
      idle_data_unknown++;
      note(cycle, $sformatf("out_data %h while out_valid is low", out_data));
    end else if (out_valid === 1'b0 && out_data !== '0) begin
      idle_data_nonzero++;
      note(cycle, $sformatf("out_data %h while out_valid is low", out_data));
    end
    if (out_valid === 1'b1)
      words_out++;
    if (out_valid === 1'b1 && $isunknown(out_data))
      valid_data_unknown++;
  endfunction

  initial begin
    automatic string path = "tests/cases/reset.in.hex";
    automatic int limit = MAX_LINES;
    automatic int count = -1;
    automatic int first_low = -1;
    automatic int file = 0;

    void'($value$plusargs("case=%s", path));
    void'($value$plusargs("cycles=%d", limit));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("XPROP FAIL cannot read %s", path);
      $finish;
    end
    $fclose(file);
    foreach (lines[i])
      lines[i] = {1'b1, 40'd0};
    $readmemh(path, lines);
    for (int i = 0; i < MAX_LINES && count < 0; i++) begin
      if (lines[i][40] !== 1'b0) begin
        $display("XPROP FAIL %s ends without its end marker at line %0d", path, i);
        $finish;
      end
      if (lines[i][39] === 1'b1)
        count = i;
    end
    if (count < 0) begin
      $display("XPROP FAIL %s has no end marker", path);
      $finish;
    end
    if (count > limit)
      count = limit;

    // The case opens with a reset of the minimum length
    for (int c = 0; c < count && first_low < 0; c++)
      if (lines[c][38] === 1'b0)
        first_low = c;
    for (int c = first_low; c >= 0 && c < first_low + MIN_RESET; c++)
      if (c >= count || lines[c][38] !== 1'b0) begin
        $display("XPROP FAIL the first reset of %s is shorter than %0d cycles", path, MIN_RESET);
        $finish;
      end
    if (first_low < 0) begin
      $display("XPROP FAIL %s holds no reset", path);
      $finish;
    end

    for (int c = 0; c < count; c++) begin
      @(negedge clk);
      judge(c, first_low);
      {rst_n, in_valid, in_config, in_burst_start, in_subcarrier, in_data} = lines[c][38:0];
    end
    @(negedge clk);
    judge(count, first_low);

    $display("%0d cycles of %s, reset first low in cycle %0d, %0d words out", count, path, first_low, words_out);
    $display("cycles after reset has acted                count");
    $display("in_ready unknown                           %6d", ready_unknown);
    $display("other control outputs unknown              %6d", control_unknown);
    $display("out_data unknown while out_valid is low    %6d", idle_data_unknown);
    $display("out_data nonzero while out_valid is low    %6d", idle_data_nonzero);
    $display("out_data unknown while out_valid is high   %6d", valid_data_unknown);
    if (ready_unknown + control_unknown + idle_data_unknown + idle_data_nonzero > 0)
      $display("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
