// Output registers at the south pins, merging symbols and readback words
module stream_out #(
  parameter int TAPS_PER_ARM = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s6_readback,
  input  logic [6:0]  s6_readback_address,
  input  logic [15:0] s6_readback_data,
  input  logic        s8_valid,
  input  logic        s8_first,
  input  logic [2:0]  s8_subcarrier,
  input  logic [39:0] s8_y,
  output logic        out_valid,
  output logic        out_config,
  output logic        out_burst_start,
  output logic [2:0]  out_subcarrier,
  output logic [39:0] out_data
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

  // readback words through S7 and S8
  logic s7_readback;
  logic s8_readback;
  logic [22:0] s7_word;
  logic [22:0] s8_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_readback <= 1'b0;
      s8_readback <= 1'b0;
    end else begin
      s7_readback <= s6_readback;
      s8_readback <= s7_readback;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_readback) begin
      s7_word <= {s6_readback_address, s6_readback_data};
    end
  end

  always_ff @(posedge clk) begin
    if (s7_readback) begin
      s8_word <= s7_word;
    end
  end

  // S9 output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_config <= 1'b0;
      out_burst_start <= 1'b0;
      out_subcarrier <= 3'd0;
    end else begin
      out_valid <= s8_valid || s8_readback;
      out_config <= s8_readback;
      out_burst_start <= s8_valid && s8_first;
      out_subcarrier <= s8_valid ? s8_subcarrier : 3'd0;
    end
  end

  // out_data takes the reset as well, because it must read zero in the cycle that out_valid falls with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 40'd0;
    end else if (s8_valid) begin
      out_data <= s8_y;
    end else if (s8_readback) begin
      out_data <= {1'b0, s8_word[22:16], 16'h0000, s8_word[15:0]};
    end else begin
      out_data <= 40'd0;
    end
  end

  // a readback slot carries no symbol
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    s8_readback |-> !s8_valid);

endmodule
