// Short tap update
//
// Two tap sets of 16-bit complex accumulators, one for the running burst and one that is being drained,
// written back or loaded for the next burst. S13 multiplies each tap's error by the conjugate of the
// sample that the tap multiplied and scales it by the burst's step, and S14 adds the step into the
// error's own set. S14 also registers the rounded 8-bit taps of the set that S7 uses in the next cycle,
// so the filter needs no set multiplexer. The tap sequencer loads a set either whole from the initial
// taps or one store word at a time.
module tap_update #(
  parameter int TAPS_PER_ARM = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               burst_load,
  input  logic                               burst_set,
  input  logic [3:0]                         burst_mu_s,
  input  logic                               burst_short_enable,
  input  logic [32*4*TAPS_PER_ARM-1:0]       burst_init_taps,
  input  logic                               update_error_valid,
  input  logic                               update_error_set,
  input  logic                               update_error_end,
  input  logic [15:0]                        update_error,
  input  logic [40*TAPS_PER_ARM-1:0]         update_samples,
  input  logic                               load_init,
  input  logic                               load_word_valid,
  input  logic                               load_set,
  input  logic [2:0]                         load_word,
  input  logic [63:0]                        load_data,
  output logic [16*4*TAPS_PER_ARM-1:0]       taps,
  output logic [2*32*4*TAPS_PER_ARM-1:0]     accumulators,
  output logic                               drain_valid,
  output logic                               drain_set
);

  // Assertions hold from the first whole reset on
  // A random start state can break their invariants until then. Four cycles of reset at the leaf
  // mean a reset of the minimum length at the pin, which clears every unit.
  bit [3:0] reset_low = '0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= {reset_low[2:0], !rst_n};
    if (&reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int TAPS = 4 * TAPS_PER_ARM;
  localparam int FRONT = (2 * TAPS_PER_ARM + 2 > 6) ? 2 * TAPS_PER_ARM + 2 : 6;

  // step size and enable per tap set
  // The rounding term 2^(mu - 1) is formed at the load, so S13 has a single carry chain.
  logic [3:0] shift [2];
  logic [14:0] bias [2];
  logic adapt [2];

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (burst_load && burst_set == 1'(set)) begin
        shift[set] <= burst_mu_s;
        bias[set] <= (burst_mu_s == 4'd0) ? 15'd0 : 15'(15'd1 << (burst_mu_s - 4'd1));
        adapt[set] <= burst_short_enable;
      end
    end
  end

  // S13 update multiply
  // Arm a takes the error of output polarization a / 2 and the sample of input polarization a % 2.
  logic signed [3:0] error_i [2];
  logic signed [3:0] error_q [2];
  logic signed [9:0] sample_i [2][TAPS_PER_ARM];
  logic signed [9:0] sample_q [2][TAPS_PER_ARM];
  logic signed [15:0] scaled_i [TAPS];
  logic signed [15:0] scaled_q [TAPS];
  logic signed [14:0] step_i [TAPS];
  logic signed [14:0] step_q [TAPS];
  logic signed [15:0] round_bias;
  logic [3:0] round_shift;

  assign round_bias = signed'({1'b0, bias[update_error_set]});
  assign round_shift = shift[update_error_set];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      error_i[p] = update_error[8*(1-p)+4 +: 4];
      error_q[p] = update_error[8*(1-p) +: 4];
      for (int i = 0; i < TAPS_PER_ARM; i++) begin
        sample_i[p][i] = update_samples[40*i+20*(1-p)+10 +: 10];
        sample_q[p][i] = update_samples[40*i+20*(1-p) +: 10];
      end
    end
    for (int a = 0; a < 4; a++) begin
      for (int i = 0; i < TAPS_PER_ARM; i++) begin
        scaled_i[TAPS_PER_ARM*a+i] = error_i[a/2] * sample_i[a%2][i]
                                   + error_q[a/2] * sample_q[a%2][i]
                                   + round_bias;
        scaled_q[TAPS_PER_ARM*a+i] = error_q[a/2] * sample_i[a%2][i]
                                   - error_i[a/2] * sample_q[a%2][i]
                                   + round_bias;
        step_i[TAPS_PER_ARM*a+i] = 15'(scaled_i[TAPS_PER_ARM*a+i] >>> round_shift);
        step_q[TAPS_PER_ARM*a+i] = 15'(scaled_q[TAPS_PER_ARM*a+i] >>> round_shift);
      end
    end
  end

  logic s13_valid;
  logic s13_end;
  logic s13_set;
  logic signed [14:0] s13_step_i [TAPS];
  logic signed [14:0] s13_step_q [TAPS];
  logic update_valid;

  // A burst with its short adaptation clear takes a zero step, so its taps are simply left alone.
  assign update_valid = update_error_valid && adapt[update_error_set];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s13_valid <= 1'b0;
      s13_end <= 1'b0;
    end else begin
      s13_valid <= update_valid;
      s13_end <= update_error_end;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid || update_error_end) begin
      s13_set <= update_error_set;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      s13_step_i <= step_i;
      s13_step_q <= step_q;
    end
  end

  // set that S7 uses
  // The first symbol of a burst reaches S6 exactly FRONT - 1 cycles after its burst_load, and every
  // later symbol at S6 belongs to the same burst until the next switch.
  logic [FRONT-3:0] switch_delay;
  logic [FRONT-3:0] switch_set;
  logic switching;
  logic active_set;
  logic next_active;

  assign switching = switch_delay[FRONT-3];
  assign next_active = switching ? switch_set[FRONT-3] : active_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_delay <= '0;
      active_set <= 1'b0;
    end else begin
      switch_delay <= {switch_delay[FRONT-4:0], burst_load};
      active_set <= next_active;
    end
  end

  always_ff @(posedge clk) begin
    switch_set <= {switch_set[FRONT-4:0], burst_set};
  end

  // S14 accumulate
  // One adder per tap serves both sets, since only one error arrives per cycle.
  logic signed [15:0] accumulator_i [2][TAPS];
  logic signed [15:0] accumulator_q [2][TAPS];
  logic signed [15:0] next_i [2][TAPS];
  logic signed [15:0] next_q [2][TAPS];
  logic write [2][TAPS];
  logic signed [16:0] sum_i [TAPS];
  logic signed [16:0] sum_q [TAPS];
  logic signed [15:0] load_i [TAPS];
  logic signed [15:0] load_q [TAPS];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      sum_i[j] = 17'(accumulator_i[s13_set][j]) + 17'(s13_step_i[j]);
      sum_q[j] = 17'(accumulator_q[s13_set][j]) + 17'(s13_step_q[j]);
      if (load_init) begin
        load_i[j] = burst_init_taps[32*j+16 +: 16];
        load_q[j] = burst_init_taps[32*j +: 16];
      end else begin
        load_i[j] = load_data[32*(1-j%2)+16 +: 16];
        load_q[j] = load_data[32*(1-j%2) +: 16];
      end
    end
    for (int set = 0; set < 2; set++) begin
      for (int j = 0; j < TAPS; j++) begin
        if (load_set == 1'(set) && (load_init || (load_word_valid && load_word == 3'(j/2)))) begin
          write[set][j] = 1'b1;
          next_i[set][j] = load_i[j];
          next_q[set][j] = load_q[j];
        end else if (s13_valid && s13_set == 1'(set)) begin
          write[set][j] = 1'b1;
          next_i[set][j] = saturate_16(sum_i[j]);
          next_q[set][j] = saturate_16(sum_q[j]);
        end else begin
          write[set][j] = 1'b0;
          next_i[set][j] = accumulator_i[set][j];
          next_q[set][j] = accumulator_q[set][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      for (int j = 0; j < TAPS; j++) begin
        if (write[set][j]) begin
          accumulator_i[set][j] <= next_i[set][j];
          accumulator_q[set][j] <= next_q[set][j];
        end
      end
    end
  end

  // rounded taps for S7
  logic [7:0] tap_i [TAPS];
  logic [7:0] tap_q [TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      if (switching) begin
        tap_i[j] <= round_tap(17'(next_i[next_active][j]));
        tap_q[j] <= round_tap(17'(next_q[next_active][j]));
      end else if (s13_valid && s13_set == active_set) begin
        tap_i[j] <= round_tap(sum_i[j]);
        tap_q[j] <= round_tap(sum_q[j]);
      end
    end
  end

  // drained once the end marker has passed S14
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= s13_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s13_end) begin
      drain_set <= s13_set;
    end
  end

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      taps[16*j +: 16] = {tap_i[j], tap_q[j]};
    end
    for (int set = 0; set < 2; set++) begin
      for (int j = 0; j < TAPS; j++) begin
        accumulators[32*(TAPS*set+j) +: 32] = {accumulator_i[set][j], accumulator_q[set][j]};
      end
    end
  end

  // a set that takes updates is never being loaded
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    s13_valid && (load_init || load_word_valid) |-> load_set != s13_set);

  // the set predicted for S7 is the one that the symbol's error comes back with, six cycles later
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    update_error_valid |-> update_error_set == $past(active_set, 6));

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // sat_8((H + 128) >>> 8), taken from the unsaturated sum because a saturated H rounds to the same tap
  function automatic logic [7:0] round_tap(input logic signed [16:0] value);
    logic signed [9:0] rounded;
    rounded = 10'((18'(value) + 18'sd128) >>> 8);
    if (rounded > 10'sd127) begin
      return 8'h7F;
    end else if (rounded < -10'sd128) begin
      return 8'h80;
    end else begin
      return rounded[7:0];
    end
  endfunction

endmodule
