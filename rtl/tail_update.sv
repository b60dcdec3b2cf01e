// Tail gains and their once-per-round update.
//
// Each burst sum B_k from the correlators is added into the round sum S_k. A round closes at every accepted
// burst start of subcarrier 0, right after that burst has copied the gains, but the round's last burst sum
// may arrive some 20 cycles later, so the close only arms a commit that waits for it. Tail gain writes in
// that window are held and applied with the commit. Reads of TAIL_GAIN return the last value written, so
// the written values are kept apart from the gains in use.
module tail_update (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start_accept,
  input  logic [2:0]     start_subcarrier,
  input  logic           tail_write,
  input  logic [2:0]     tail_write_index,
  input  logic [15:0]    tail_write_data,
  input  logic           burst_tail_enable,
  input  logic [3:0]     burst_mu_t,
  input  logic           s1_end,
  input  logic [3:0]     sum_valid,
  input  logic [159:0]   sums,
  output logic [127:0]   gain_written,
  output logic [127:0]   gain_used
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

  // Gains are indexed 2k + part, with part 0 for I and 1 for Q
  logic signed [15:0] gain [8];
  logic [15:0]        written [8];
  logic [15:0]        used [8];
  logic [7:0]         held;
  logic signed [23:0] round_sum [8];
  logic               round_open;

  // Close and commit control
  // Once the round's last sum is in, one cycle forms the steps and closes the round sums, and the next
  // commits the gains.
  logic       close;
  logic       pending;
  logic       waiting;
  logic       stepped;
  logic [1:0] in_flight;
  logic [1:0] owed;
  logic       prepare;
  logic       commit;
  logic       arrive;

  assign close = start_accept && start_subcarrier == 3'd0;
  assign arrive = sum_valid[0];
  assign prepare = pending && !waiting && !stepped;
  assign commit = stepped;

  // Burst ends between S1 and their sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else if (s1_end != arrive) begin
      in_flight <= s1_end ? in_flight + 2'd1 : in_flight - 2'd1;
    end
  end

  // Only the closing round's last burst can still be in flight at the close, since the burst before it
  // started 32 cycles or more earlier. Ends after the close belong to the next round.
  assign owed = in_flight + 2'(s1_end) - 2'(arrive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      waiting <= 1'b0;
    end else if (close) begin
      pending <= 1'b1;
      waiting <= owed != 2'd0;
    end else if (commit) begin
      pending <= 1'b0;
    end else if (arrive) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped <= 1'b0;
    end else begin
      stepped <= prepare;
    end
  end

  // Round sums
  logic signed [19:0] sum_part [8];

  for (genvar k = 0; k < 4; k++) begin : g_unpack
    assign sum_part[2*k] = sums[40*k + 20 +: 20];
    assign sum_part[2*k + 1] = sums[40*k +: 20];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_open <= 1'b0;
    end else if (arrive) begin
      round_open <= 1'b1;
    end else if (prepare) begin
      round_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      for (int g = 0; g < 8; g++) begin
        round_sum[g] <= round_open ? add_saturate(round_sum[g], sum_part[g]) : 24'(sum_part[g]);
      end
    end
  end

  // Steps of the closing round
  // Each step is clamped to 17 bits, which leaves the saturated 16-bit gain unchanged.
  logic               update;
  logic signed [16:0] step [8];

  always_ff @(posedge clk) begin
    if (prepare) begin
      update <= round_open && burst_tail_enable;
      for (int g = 0; g < 8; g++) begin
        step[g] <= scaled_step(round_sum[g], burst_mu_t);
      end
    end
  end

  // Gains in use
  // A write during a pending commit is only marked, and the commit then takes the written value. In the
  // commit cycle itself the write goes straight in, since it comes after the close in the stream.

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (!rst_n) begin
        gain[g] <= 16'sd0;
      end else if (tail_write && tail_write_index == 3'(g) && (commit || !pending)) begin
        gain[g] <= tail_write_data;
      end else if (commit && held[g]) begin
        gain[g] <= written[g];
      end else if (commit && update) begin
        gain[g] <= committed(gain[g], step[g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (!rst_n) begin
        held[g] <= 1'b0;
      end else if (commit) begin
        held[g] <= 1'b0;
      end else if (tail_write && tail_write_index == 3'(g) && pending) begin
        held[g] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (!rst_n) begin
        written[g] <= 16'd0;
      end else if (tail_write && tail_write_index == 3'(g)) begin
        written[g] <= tail_write_data;
      end
    end
  end

  // Gains that each burst rotates
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (!rst_n) begin
        used[g] <= 16'd0;
      end else if (start_accept) begin
        used[g] <= gain[g];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pack
    assign gain_written[32*k +: 32] = {written[2*k], written[2*k + 1]};
    assign gain_used[32*k +: 32] = {used[2*k], used[2*k + 1]};
  end

  function automatic logic signed [23:0] add_saturate(input logic signed [23:0] total,
                                                      input logic signed [19:0] addend);
    logic signed [24:0] wide;
    wide = 25'(total) + 25'(addend);
    if (wide > 25'sd8388607) begin
      return 24'sh7FFFFF;
    end
    if (wide < -25'sd8388608) begin
      return 24'sh800000;
    end
    return wide[23:0];
  endfunction

  // step(S, mu_t) = (S + 2^(mu_t - 1)) >>> mu_t, or S for mu_t = 0
  function automatic logic signed [16:0] scaled_step(input logic signed [23:0] total,
                                                     input logic [3:0] shift);
    logic signed [24:0] scaled;
    if (shift == 4'd0) begin
      scaled = 25'(total);
    end else begin
      scaled = (25'(total) >>> (shift - 4'd1)) + 25'sd1;
      scaled = scaled >>> 1;
    end
    if (scaled > 25'sd65535) begin
      return 17'sh0FFFF;
    end
    if (scaled < -25'sd65536) begin
      return 17'sh10000;
    end
    return scaled[16:0];
  endfunction

  function automatic logic signed [15:0] committed(input logic signed [15:0] current,
                                                   input logic signed [16:0] amount);
    logic signed [17:0] result;
    result = 18'(current) - 18'(amount);
    if (result > 18'sd32767) begin
      return 16'sh7FFF;
    end
    if (result < -18'sd32768) begin
      return 16'sh8000;
    end
    return result[15:0];
  endfunction

  // Commit timing
  // Stream order needs the commit before the next burst copies the gains. Burst ends are two cycles apart
  // or more, so no sum arrives in the cycle after the round's last sum, where the steps are formed.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) start_accept |-> !pending);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) close |-> owed <= 2'd1);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(prepare && arrive));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(s1_end && in_flight == 2'd2));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) arrive |-> (in_flight != 2'd0 || s1_end));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) sum_valid == {4{arrive}});

endmodule
