// Radius-directed error
//
// The output y is compared with the three 16-QAM radii of its burst and turned into a 4-bit error per
// component. S9 squares y, S10 picks the radius and forms d_s = (16 R - q) >>> 6, and S11 multiplies y by
// d_s and quantizes. S12 only registers the error again, once for the tail correlators and once for the
// tap update, so that each copy can sit next to its own loads along the strip.
module rde_error #(
  parameter int TAPS_PER_ARM = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        burst_load,
  input  logic        burst_set,
  input  logic [47:0] burst_radius,
  input  logic [31:0] burst_threshold,
  input  logic        s8_valid,
  input  logic        s8_end,
  input  logic        s8_set,
  input  logic [39:0] s8_y,
  output logic        error_valid,
  output logic        error_set,
  output logic        error_end,
  output logic [15:0] error,
  output logic        update_error_valid,
  output logic        update_error_set,
  output logic        update_error_end,
  output logic [15:0] update_error
);

  // radii and thresholds per tap set
  logic [15:0] radius [2][3];
  logic [15:0] threshold [2][2];

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (burst_load && burst_set == 1'(set)) begin
        for (int r = 0; r < 3; r++) begin
          radius[set][r] <= burst_radius[16*r +: 16];
        end
        for (int t = 0; t < 2; t++) begin
          threshold[set][t] <= burst_threshold[16*t +: 16];
        end
      end
    end
  end

  // S9 squared radius
  logic signed [9:0] y_i [2];
  logic signed [9:0] y_q [2];
  logic [19:0] square [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      y_i[p] = s8_y[20*(1-p)+10 +: 10];
      y_q[p] = s8_y[20*(1-p) +: 10];
      square[p] = y_i[p] * y_i[p] + y_q[p] * y_q[p];
    end
  end

  logic s9_valid;
  logic s9_end;
  logic s9_set;
  logic [39:0] s9_y;
  logic [19:0] s9_square [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
      s9_end <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
      s9_end <= s8_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid || s8_end) begin
      s9_set <= s8_set;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_y <= s8_y;
      s9_square <= square;
    end
  end

  // S10 radius select and subtraction
  // q < 16 T holds exactly when q / 16, rounded down, is below T.
  logic signed [20:0] distance [2][3];
  logic signed [14:0] scaled [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 3; r++) begin
        distance[p][r] = signed'({1'b0, radius[s9_set][r], 4'b0000}) - signed'({1'b0, s9_square[p]});
      end
      if (s9_square[p][19:4] < threshold[s9_set][0]) begin
        scaled[p] = 15'(distance[p][0] >>> 6);
      end else if (s9_square[p][19:4] < threshold[s9_set][1]) begin
        scaled[p] = 15'(distance[p][1] >>> 6);
      end else begin
        scaled[p] = 15'(distance[p][2] >>> 6);
      end
    end
  end

  logic s10_valid;
  logic s10_end;
  logic s10_set;
  logic [39:0] s10_y;
  logic signed [14:0] s10_scaled [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
      s10_end <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
      s10_end <= s9_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s9_valid || s9_end) begin
      s10_set <= s9_set;
    end
  end

  always_ff @(posedge clk) begin
    if (s9_valid) begin
      s10_y <= s9_y;
      s10_scaled <= scaled;
    end
  end

  // S11 error multiply and quantization
  logic signed [9:0] component [4];
  logic signed [24:0] weighted [4];
  logic [3:0] quantized [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      component[c] = s10_y[10*(3-c) +: 10];
      weighted[c] = component[c] * s10_scaled[c/2] + 25'sd8192;
      quantized[c] = saturate_4(11'(weighted[c] >>> 14));
    end
  end

  logic s11_valid;
  logic s11_end;
  logic s11_set;
  logic [15:0] s11_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
      s11_end <= 1'b0;
    end else begin
      s11_valid <= s10_valid;
      s11_end <= s10_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s10_valid || s10_end) begin
      s11_set <= s10_set;
    end
  end

  always_ff @(posedge clk) begin
    if (s10_valid) begin
      s11_error <= {quantized[0], quantized[1], quantized[2], quantized[3]};
    end
  end

  // S12 error registers, one copy per destination
  // Synthesis must keep both copies, since each one drives its own end of the strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_end <= 1'b0;
      update_error_valid <= 1'b0;
      update_error_end <= 1'b0;
    end else begin
      error_valid <= s11_valid;
      error_end <= s11_end;
      update_error_valid <= s11_valid;
      update_error_end <= s11_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s11_valid || s11_end) begin
      error_set <= s11_set;
      update_error_set <= s11_set;
    end
  end

  always_ff @(posedge clk) begin
    if (s11_valid) begin
      error <= s11_error;
      update_error <= s11_error;
    end
  end

  function automatic logic [3:0] saturate_4(input logic signed [10:0] value);
    if (value > 11'sd7) begin
      return 4'h7;
    end else if (value < -11'sd8) begin
      return 4'h8;
    end else begin
      return value[3:0];
    end
  endfunction

endmodule
