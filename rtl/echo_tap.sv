// One echo tap: the S5 echo multiply and the tail correlator.
//
// The history sample that each symbol's echo used waits in an 8-entry ring until the symbol's error comes
// back at S12, exactly 8 cycles after the sample was in S4, so one free-running slot counter both writes and
// reads the ring. The tail error t follows one cycle later from S13, so the sample read from the ring waits
// one more cycle in a register. Errors of one burst add into the burst sum, and at the burst's end the sum is
// rotated back by the burst's own phasor in two cycles and handed to tail_update as B_k.
module echo_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gain_load,
  input  logic [11:0] gain_next,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  output logic [59:0] echo,
  input  logic        burst_load,
  input  logic        burst_set,
  input  logic [15:0] burst_phasor,
  input  logic        tail_valid,
  input  logic        tail_set,
  input  logic        tail_end,
  input  logic [15:0] tail_error,
  output logic        sum_valid,
  output logic [39:0] sum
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

  // Rotated gain of the burst in S4
  logic [11:0] gain;

  always_ff @(posedge clk) begin
    if (gain_load) begin
      gain <= gain_next;
    end
  end

  // S5 echo multiply
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      echo <= {echo_product(gain, sample[31:16]), echo_product(gain, sample[15:0])};
    end
  end

  // Sample ring
  logic [2:0]  slot;
  logic [31:0] delayed [8];
  logic [31:0] used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (sample_valid && slot == 3'(i)) begin
        delayed[i] <= sample;
      end
    end
  end

  assign used = delayed[slot];

  // Sample aligned with the tail error
  logic [31:0] late_sample;

  always_ff @(posedge clk) begin
    late_sample <= used;
  end

  // Tail error and its sample, registered at the tap
  // The tail error arrives from the centre of the strip, so it gets its own register here before the
  // multiply.
  logic        pair_valid;
  logic        pair_end;
  logic        pair_set;
  logic [15:0] pair_error;
  logic [31:0] pair_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_end <= 1'b0;
    end else begin
      pair_valid <= tail_valid;
      pair_end <= tail_end;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid || tail_end) begin
      pair_set <= tail_set;
      pair_error <= tail_error;
      pair_sample <= late_sample;
    end
  end

  // Correlation terms t_X conj(x_X) + t_Y conj(x_Y)
  logic               term_valid;
  logic               term_end;
  logic               term_set;
  logic signed [13:0] term_i;
  logic signed [13:0] term_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_end <= 1'b0;
    end else begin
      term_valid <= pair_valid;
      term_end <= pair_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid || pair_end) begin
      term_set <= pair_set;
      {term_i, term_q} <= correlation(pair_error, pair_sample);
    end
  end

  // Burst sum
  logic               accumulating;
  logic signed [18:0] burst_i;
  logic signed [18:0] burst_q;
  logic signed [18:0] total_i;
  logic signed [18:0] total_q;

  assign total_i = (accumulating ? burst_i : 19'sd0) + (term_valid ? 19'(term_i) : 19'sd0);
  assign total_q = (accumulating ? burst_q : 19'sd0) + (term_valid ? 19'(term_q) : 19'sd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
    end else if (term_end) begin
      accumulating <= 1'b0;
    end else if (term_valid) begin
      accumulating <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid && !term_end) begin
      burst_i <= total_i;
      burst_q <= total_q;
    end
  end

  // Finished sum and its rotation
  logic               rotate_first;
  logic               rotate_second;
  logic signed [18:0] done_i;
  logic signed [18:0] done_q;
  logic [15:0]        done_phasor;
  logic [15:0]        phasor [2];

  always_ff @(posedge clk) begin
    if (term_end) begin
      done_i <= total_i;
      done_q <= total_q;
      done_phasor <= phasor[term_set];
    end
  end

  always_ff @(posedge clk) begin
    if (burst_load) begin
      phasor[burst_set] <= burst_phasor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_first <= 1'b0;
      rotate_second <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      rotate_first <= term_end;
      rotate_second <= rotate_first;
      sum_valid <= rotate_second;
    end
  end

  // B_I = (CI pI + CQ pQ + 64) >>> 7 first, then B_Q = (CQ pI - CI pQ + 64) >>> 7
  // The second takes -pQ as ~pQ plus one more CI, which keeps an incrementer off the multiplier inputs.
  logic signed [7:0]  phasor_i;
  logic signed [7:0]  phasor_q;
  logic signed [18:0] operand_a;
  logic signed [18:0] operand_b;
  logic signed [7:0]  factor_b;
  logic signed [18:0] extra;
  logic signed [27:0] rotated;
  logic signed [19:0] contribution;

  assign {phasor_i, phasor_q} = done_phasor;
  assign operand_a = rotate_second ? done_q : done_i;
  assign operand_b = rotate_second ? done_i : done_q;
  assign factor_b = rotate_second ? ~phasor_q : phasor_q;
  assign extra = rotate_second ? done_i : 19'sd0;
  assign rotated = 28'(operand_a) * 28'(phasor_i) + 28'(operand_b) * 28'(factor_b) + 28'(extra) + 28'sd64;
  assign contribution = 20'(rotated >>> 7);

  always_ff @(posedge clk) begin
    if (rotate_first) begin
      sum[39:20] <= contribution;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_second) begin
      sum[19:0] <= contribution;
    end
  end

  // r x (I + jQ) for one polarization, 15 bits per component
  function automatic logic [29:0] echo_product(input logic [11:0] factor, input logic [15:0] symbol);
    logic signed [14:0] r_i;
    logic signed [14:0] r_q;
    logic signed [14:0] s_i;
    logic signed [14:0] s_q;
    logic signed [14:0] real_part;
    logic signed [14:0] imaginary_part;
    r_i = 15'(signed'(factor[11:6]));
    r_q = 15'(signed'(factor[5:0]));
    s_i = 15'(signed'(symbol[15:8]));
    s_q = 15'(signed'(symbol[7:0]));
    real_part = r_i * s_i - r_q * s_q;
    imaginary_part = r_i * s_q + r_q * s_i;
    return {real_part, imaginary_part};
  endfunction

  // t_X conj(x_X) + t_Y conj(x_Y), 14 bits per component
  function automatic logic [27:0] correlation(input logic [15:0] e, input logic [31:0] x);
    logic signed [13:0] e_term [4];
    logic signed [13:0] x_term [4];
    logic signed [13:0] real_part;
    logic signed [13:0] imaginary_part;
    for (int c = 0; c < 4; c++) begin
      e_term[c] = 14'(signed'(e[4*(3-c) +: 4]));
      x_term[c] = 14'(signed'(x[8*(3-c) +: 8]));
    end
    real_part = e_term[0] * x_term[0] + e_term[1] * x_term[1]
              + e_term[2] * x_term[2] + e_term[3] * x_term[3];
    imaginary_part = e_term[1] * x_term[0] - e_term[0] * x_term[1]
                   + e_term[3] * x_term[2] - e_term[2] * x_term[3];
    return {real_part, imaginary_part};
  endfunction

  // A burst end reaches the rotation no sooner than two cycles after the one before
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(term_end && rotate_first));

endmodule
