// Short equalizer
//
// Each cancelled sample u is filtered with the rounded 8-bit taps that the tap update holds for the set
// in use. S7 forms the complex products of every tap, summed over the two input polarizations, and S8
// adds the taps of each output, rounds and saturates to the 10-bit output y. The earlier samples of the
// burst sit in a delay line, which is restored at the burst's start and handed back at its end. The
// samples that a symbol multiplied travel with it to S12, where the tap update uses them, and so do its main
// taps rounded to 4 bits, which the tail error needs.
module short_eq #(
  parameter int TAPS_PER_ARM = 2
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      s6_valid,
  input  logic                                      s6_first,
  input  logic                                      s6_end,
  input  logic                                      s6_set,
  input  logic [2:0]                                s6_subcarrier,
  input  logic [39:0]                               s6_u,
  input  logic [16*4*TAPS_PER_ARM-1:0]              taps,
  input  logic                                      restore_valid,
  input  logic                                      restore_set,
  input  logic [40*((TAPS_PER_ARM > 1) ? TAPS_PER_ARM - 1 : 1)-1:0] restore_samples,
  output logic                                      save_valid,
  output logic                                      save_set,
  output logic [40*((TAPS_PER_ARM > 1) ? TAPS_PER_ARM - 1 : 1)-1:0] save_samples,
  output logic                                      s8_valid,
  output logic                                      s8_first,
  output logic                                      s8_end,
  output logic                                      s8_set,
  output logic [2:0]                                s8_subcarrier,
  output logic [39:0]                               s8_y,
  output logic [40*TAPS_PER_ARM-1:0]                update_samples,
  output logic [31:0]                               error_taps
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
  localparam int DEPTH = (TAPS_PER_ARM > 1) ? TAPS_PER_ARM - 1 : 1;

  // samples of this symbol, u[n - i] at bits 40 i
  logic [40*TAPS_PER_ARM-1:0] samples;
  assign samples[39:0] = s6_u;

  // delay line and burst-end save
  // The line always belongs to the burst at S6. The restored samples wait in their own register and move
  // into the line FRONT - 3 cycles after the restore, in the cycle before the new burst's first symbol
  // reaches S6, so S7 needs no set multiplexer.
  if (TAPS_PER_ARM > 1) begin : g_line
    localparam int FRONT = (2 * TAPS_PER_ARM + 2 > 6) ? 2 * TAPS_PER_ARM + 2 : 6;

    logic [40*DEPTH-1:0] line;
    logic [40*DEPTH-1:0] shifted;
    logic [40*DEPTH-1:0] restored;
    logic restored_set;
    logic [FRONT-4:0] restore_delay;
    logic switch_next;

    if (DEPTH > 1) begin : g_deep
      assign shifted = {line[40*(DEPTH-1)-1:0], s6_u};
    end else begin : g_single
      assign shifted = s6_u;
    end

    assign samples[40*TAPS_PER_ARM-1:40] = line;
    assign switch_next = restore_delay[FRONT-4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restore_delay <= '0;
      end else begin
        restore_delay <= (FRONT-3)'({restore_delay, restore_valid});
      end
    end

    always_ff @(posedge clk) begin
      if (restore_valid) begin
        restored <= restore_samples;
        restored_set <= restore_set;
      end
    end

    always_ff @(posedge clk) begin
      if (switch_next) begin
        line <= restored;
      end else if (s6_valid) begin
        line <= shifted;
      end
    end

    always_ff @(posedge clk) begin
      if (s6_end) begin
        save_set <= s6_set;
        save_samples <= s6_valid ? shifted : line;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        save_valid <= 1'b0;
      end else begin
        save_valid <= s6_end;
      end
    end

    // the restored line meets exactly the first symbol of its burst
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      switch_next |=> s6_valid && s6_first && s6_set == restored_set);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      s6_valid && s6_first |-> $past(switch_next));
  end else begin : g_no_line
    assign save_valid = 1'b0;
    assign save_set = 1'b0;
    assign save_samples = '0;
  end

  // S7 multiply
  logic signed [7:0] tap_i [TAPS];
  logic signed [7:0] tap_q [TAPS];
  logic signed [9:0] in_i [2][TAPS_PER_ARM];
  logic signed [9:0] in_q [2][TAPS_PER_ARM];
  logic signed [18:0] product_i [2][TAPS_PER_ARM];
  logic signed [19:0] product_q [2][TAPS_PER_ARM];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      tap_i[j] = taps[16*j+8 +: 8];
      tap_q[j] = taps[16*j +: 8];
    end
    for (int i = 0; i < TAPS_PER_ARM; i++) begin
      in_i[0][i] = samples[40*i+30 +: 10];
      in_q[0][i] = samples[40*i+20 +: 10];
      in_i[1][i] = samples[40*i+10 +: 10];
      in_q[1][i] = samples[40*i +: 10];
    end
  end

  // Output p takes arm 2p from input X and arm 2p + 1 from input Y. The Q sum is one bit wider
  // because it reaches +2^18 when both arms and both samples sit at their most negative value.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < TAPS_PER_ARM; i++) begin
        product_i[p][i] = tap_i[TAPS_PER_ARM*(2*p)+i] * in_i[0][i]
                        - tap_q[TAPS_PER_ARM*(2*p)+i] * in_q[0][i]
                        + tap_i[TAPS_PER_ARM*(2*p+1)+i] * in_i[1][i]
                        - tap_q[TAPS_PER_ARM*(2*p+1)+i] * in_q[1][i];
        product_q[p][i] = tap_i[TAPS_PER_ARM*(2*p)+i] * in_q[0][i]
                        + tap_q[TAPS_PER_ARM*(2*p)+i] * in_i[0][i]
                        + tap_i[TAPS_PER_ARM*(2*p+1)+i] * in_q[1][i]
                        + tap_q[TAPS_PER_ARM*(2*p+1)+i] * in_i[1][i];
      end
    end
  end

  // Main taps (index 0 of each arm) rounded to 4 bits, w = sat_4((h + 8) >>> 4)
  logic [31:0] main_taps;

  always_comb begin
    for (int arm = 0; arm < 4; arm++) begin
      main_taps[8*arm+4 +: 4] = main_tap(tap_i[TAPS_PER_ARM*arm]);
      main_taps[8*arm +: 4] = main_tap(tap_q[TAPS_PER_ARM*arm]);
    end
  end

  logic s7_valid;
  logic s7_end;
  logic s7_first;
  logic s7_set;
  logic [2:0] s7_subcarrier;
  logic signed [18:0] s7_product_i [2][TAPS_PER_ARM];
  logic signed [19:0] s7_product_q [2][TAPS_PER_ARM];
  logic [40*TAPS_PER_ARM-1:0] s7_samples;
  logic [31:0] s7_main_taps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_end <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_end <= s6_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid || s6_end) begin
      s7_first <= s6_first;
      s7_set <= s6_set;
      s7_subcarrier <= s6_subcarrier;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_product_i <= product_i;
      s7_product_q <= product_q;
      s7_samples <= samples;
      s7_main_taps <= main_taps;
    end
  end

  // S8 sum, round, saturate
  logic signed [20:0] sum_i [2];
  logic signed [20:0] sum_q [2];
  logic signed [14:0] rounded_i [2];
  logic signed [14:0] rounded_q [2];
  logic [9:0] y_i [2];
  logic [9:0] y_q [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sum_i[p] = 21'sd32;
      sum_q[p] = 21'sd32;
      for (int i = 0; i < TAPS_PER_ARM; i++) begin
        sum_i[p] = sum_i[p] + 21'(s7_product_i[p][i]);
        sum_q[p] = sum_q[p] + 21'(s7_product_q[p][i]);
      end
      rounded_i[p] = 15'(sum_i[p] >>> 6);
      rounded_q[p] = 15'(sum_q[p] >>> 6);
      y_i[p] = saturate_10(rounded_i[p]);
      y_q[p] = saturate_10(rounded_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
      s8_end <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
      s8_end <= s7_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid || s7_end) begin
      s8_first <= s7_first;
      s8_set <= s7_set;
      s8_subcarrier <= s7_subcarrier;
    end
  end

  logic [40*TAPS_PER_ARM-1:0] s8_samples;
  logic [31:0] s8_main_taps;

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      s8_y <= {y_i[0], y_q[0], y_i[1], y_q[1]};
      s8_samples <= s7_samples;
      s8_main_taps <= s7_main_taps;
    end
  end

  // samples and main taps carried from S9 to S12 beside the error pipeline
  logic [2:0] carry_valid;
  logic [40*TAPS_PER_ARM-1:0] carry_samples [4];
  logic [31:0] carry_main_taps [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= {carry_valid[1:0], s8_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid) begin
      carry_samples[0] <= s8_samples;
      carry_main_taps[0] <= s8_main_taps;
    end
  end

  for (genvar stage = 1; stage < 4; stage++) begin : g_carry
    always_ff @(posedge clk) begin
      if (carry_valid[stage-1]) begin
        carry_samples[stage] <= carry_samples[stage-1];
        carry_main_taps[stage] <= carry_main_taps[stage-1];
      end
    end
  end

  assign update_samples = carry_samples[3];
  assign error_taps = carry_main_taps[3];

  function automatic logic [3:0] main_tap(input logic signed [7:0] value);
    logic signed [8:0] rounded;
    rounded = (9'(value) + 9'sd8) >>> 4;
    return (rounded > 9'sd7) ? 4'h7 : rounded[3:0];
  endfunction

  function automatic logic [9:0] saturate_10(input logic signed [14:0] value);
    if (value > 15'sd511) begin
      return 10'h1FF;
    end else if (value < -15'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

endmodule
