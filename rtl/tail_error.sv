// Tail error through the main taps
//
// The echo is removed ahead of the short equalizer, so the tail gains see the output error through the
// equalizer's main taps. This unit forms t = W^H e from the S12 error and the rounded main taps that
// filtered the same symbol, and registers it in S13 for the correlators along the strip. At identity taps
// (w = 4 on the diagonal) t equals e exactly.
module tail_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        error_valid,
  input  logic        error_set,
  input  logic        error_end,
  input  logic [15:0] error,
  input  logic [31:0] error_taps,
  output logic        tail_valid,
  output logic        tail_set,
  output logic        tail_end,
  output logic [15:0] tail_error
);

  // Operands, X first and I before Q
  logic signed [3:0] e_i [2];
  logic signed [3:0] e_q [2];
  logic signed [3:0] w_i [4];
  logic signed [3:0] w_q [4];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      e_i[p] = error[8*(1-p)+4 +: 4];
      e_q[p] = error[8*(1-p) +: 4];
    end
    for (int arm = 0; arm < 4; arm++) begin
      w_i[arm] = error_taps[8*arm+4 +: 4];
      w_q[arm] = error_taps[8*arm +: 4];
    end
  end

  // t_X = conj(w_xx) e_X + conj(w_yx) e_Y and t_Y = conj(w_xy) e_X + conj(w_yy) e_Y
  // Arm 2p + q carries output p from input q, so output p's column of W^H holds arms p and p + 2.
  logic signed [9:0] sum_i [2];
  logic signed [9:0] sum_q [2];
  logic [3:0]        rounded_i [2];
  logic [3:0]        rounded_q [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sum_i[p] = 10'sd2;
      sum_q[p] = 10'sd2;
      for (int q = 0; q < 2; q++) begin
        sum_i[p] = sum_i[p] + 10'(w_i[p + 2*q] * e_i[q]) + 10'(w_q[p + 2*q] * e_q[q]);
        sum_q[p] = sum_q[p] + 10'(w_i[p + 2*q] * e_q[q]) - 10'(w_q[p + 2*q] * e_i[q]);
      end
      rounded_i[p] = saturate_4(8'(sum_i[p] >>> 2));
      rounded_q[p] = saturate_4(8'(sum_q[p] >>> 2));
    end
  end

  // S13 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_end <= 1'b0;
    end else begin
      tail_valid <= error_valid;
      tail_end <= error_end;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid || error_end) begin
      tail_set <= error_set;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      tail_error <= {rounded_i[0], rounded_q[0], rounded_i[1], rounded_q[1]};
    end
  end

  function automatic logic [3:0] saturate_4(input logic signed [7:0] value);
    if (value > 8'sd7) begin
      return 4'h7;
    end else if (value < -8'sd8) begin
      return 4'h8;
    end else begin
      return value[3:0];
    end
  endfunction

endmodule
