// Rotated echo gains r_k = sat_6((G_k x phi(s, k) + 2^16) >>> 17), once per burst.
//
// The real parts are formed in the S1 cycle of the burst's first symbol and the imaginary parts in the
// next, with two 16 x 8 multipliers per tap. Each tap's multiplier operands sit in registers of their own,
// loaded with the real-part operands at the accepted start and with the imaginary-part ones a cycle later,
// so no select lies in front of the multipliers. With F = 6 both parts are in place one cycle before the
// edge that brings the first symbol into S4, where the echo taps copy them.
module echo_gain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_accept,
  input  logic [63:0]  phasor_select,
  input  logic         burst_load,
  input  logic [127:0] gain_used,
  input  logic [63:0]  burst_phasors,
  output logic [47:0]  gain_next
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

  logic second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= burst_load;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_tap
    logic signed [15:0] gain_i;
    logic signed [15:0] gain_q;
    logic signed [7:0]  factor_a;
    logic signed [7:0]  factor_b;
    logic               negate;
    logic signed [25:0] product;
    logic signed [5:0]  rounded;
    logic signed [5:0]  result_i;
    logic signed [5:0]  result_q;

    assign {gain_i, gain_q} = gain_used[32*k +: 32];

    // Real part GI pI - GQ pQ, then imaginary part GI pQ + GQ pI
    // The real part takes -pQ as ~pQ plus one more GQ, which keeps an incrementer off the multiplier inputs.
    always_ff @(posedge clk) begin
      if (start_accept || burst_load) begin
        factor_a <= burst_load ? burst_phasors[16*k +: 8] : phasor_select[16*k + 8 +: 8];
        factor_b <= burst_load ? burst_phasors[16*k + 8 +: 8] : ~phasor_select[16*k +: 8];
        negate <= !burst_load;
      end
    end

    assign product = 26'(gain_i) * 26'(factor_a) + 26'(gain_q) * 26'(factor_b)
                   + (negate ? 26'(gain_q) : 26'sd0);
    assign rounded = saturate(product);

    always_ff @(posedge clk) begin
      if (burst_load) begin
        result_i <= rounded;
      end
    end

    always_ff @(posedge clk) begin
      if (second) begin
        result_q <= rounded;
      end
    end

    assign gain_next[12*k +: 12] = {result_i, result_q};
  end

  function automatic logic signed [5:0] saturate(input logic signed [25:0] value);
    logic signed [8:0] shifted;
    shifted = 9'((value + 26'sd65536) >>> 17);
    if (shifted > 9'sd31) begin
      return 6'sd31;
    end
    if (shifted < -9'sd32) begin
      return -6'sd32;
    end
    return shifted[5:0];
  endfunction

  // Two accepted starts are 32 cycles apart, so the two operand loads of a burst never meet another's
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(start_accept && burst_load));

endmodule
