// Register bank, accessed by configuration packets in S1 in stream order.
//
// A write lands at the edge that ends its S1 cycle, and a read returns the value as it stands after every
// earlier packet. At each accepted burst start the settings that a burst uses are copied into the
// snapshot, which the rest of the block reads for the whole burst. The tail gains themselves live in
// tail_update, which gets the writes and hands back both banks for reading.
module config_regs #(
  parameter int TAPS_PER_ARM = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           word_valid,
  input  logic                           word_config,
  input  logic [2:0]                     word_subcarrier,
  input  logic [7:0]                     word_header,
  input  logic [15:0]                    word_value,
  input  logic                           start_accept,
  input  logic                           protocol_error,
  input  logic [127:0]                   tail_gain_written,
  input  logic [127:0]                   tail_gain_used,
  output logic [15:0]                    read_data,
  output logic                           tail_write,
  output logic [2:0]                     tail_write_index,
  output logic [15:0]                    tail_write_data,
  output logic                           restart_valid,
  output logic [7:0]                     restart_mask,
  output logic                           burst_short_enable,
  output logic                           burst_tail_enable,
  output logic [3:0]                     burst_mu_s,
  output logic [3:0]                     burst_mu_t,
  output logic [27:0]                    burst_delays,
  output logic [47:0]                    burst_radius,
  output logic [31:0]                    burst_threshold,
  output logic [63:0]                    burst_phasors,
  output logic [63:0]                    phasor_select,
  output logic [32*4*TAPS_PER_ARM-1:0]   burst_init_taps
);

  localparam int TAPS = 4 * TAPS_PER_ARM;

  localparam logic [6:0] CONTROL = 7'h00;
  localparam logic [6:0] STATUS = 7'h01;
  localparam logic [6:0] RESTART = 7'h02;
  localparam logic [6:0] STEP = 7'h03;
  localparam logic [6:0] DELAY = 7'h04;
  localparam logic [6:0] RADIUS = 7'h08;
  localparam logic [6:0] THRESHOLD = 7'h0B;
  localparam logic [6:0] INIT_TAP = 7'h40;

  // Packet fields
  logic        write;
  logic [6:0]  address;
  logic [15:0] value;

  assign write = word_valid && word_config && !word_header[7];
  assign address = word_header[6:0];
  assign value = word_value;

  // Registers
  logic [1:0]  control;
  logic        status;
  logic [7:0]  step;
  logic [6:0]  delay [4];
  logic [15:0] radius [3];
  logic [15:0] threshold [2];
  logic [15:0] phasor [32];
  logic [15:0] init_tap [2*TAPS];

  // Delay writes are clipped to 2..64
  logic [6:0] delay_value;

  assign delay_value = (value[6:0] < 7'd2) ? 7'd2 : (value[6:0] > 7'd64) ? 7'd64 : value[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b11;
    end else if (write && address == CONTROL) begin
      control <= value[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 1'b0;
    end else if (protocol_error) begin
      status <= 1'b1;
    end else if (write && address == STATUS && value[0]) begin
      status <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 8'hA6;
    end else if (write && address == STEP) begin
      step <= value[7:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        delay[k] <= 7'(8 * (k + 1));
      end else if (write && address == DELAY + 7'(k)) begin
        delay[k] <= delay_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radius[0] <= 16'd1152;
      radius[1] <= 16'd5760;
      radius[2] <= 16'd10368;
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (write && address == RADIUS + 7'(r)) begin
          radius[r] <= value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold[0] <= 16'd3456;
      threshold[1] <= 16'd8064;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (write && address == THRESHOLD + 7'(t)) begin
          threshold[t] <= value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if (!rst_n) begin
        phasor[p] <= 16'h7F00;
      end else if (write && address == 7'h20 + 7'(p)) begin
        phasor[p] <= value;
      end
    end
  end

  // Initial taps, stored in tap order j = TAPS_PER_ARM x arm + i, I then Q
  // Their addresses keep a stride of three taps per arm whatever TAPS_PER_ARM is.
  always_ff @(posedge clk) begin
    for (int arm = 0; arm < 4; arm++) begin
      for (int i = 0; i < TAPS_PER_ARM; i++) begin
        for (int part = 0; part < 2; part++) begin
          if (!rst_n) begin
            init_tap[2 * (TAPS_PER_ARM * arm + i) + part] <=
                ((arm == 0 || arm == 3) && i == 0 && part == 0) ? 16'd16384 : 16'd0;
          end else if (write && address == INIT_TAP + 7'(2 * (3 * arm + i) + part)) begin
            init_tap[2 * (TAPS_PER_ARM * arm + i) + part] <= value;
          end
        end
      end
    end
  end

  // Tail gain writes go to tail_update
  assign tail_write = write && address[6:3] == 4'b0010;
  assign tail_write_index = address[2:0];
  assign tail_write_data = value;

  // Restart pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= write && address == RESTART;
    end
  end

  always_ff @(posedge clk) begin
    if (write && address == RESTART) begin
      restart_mask <= value[7:0];
    end
  end

  // Read
  // The selects are exclusive, so the read is an AND-OR tree rather than a chain of muxes.
  always_comb begin
    read_data = 16'd0;
    read_data |= (address == CONTROL) ? {14'd0, control} : 16'd0;
    read_data |= (address == STATUS) ? {15'd0, status} : 16'd0;
    read_data |= (address == STEP) ? {8'd0, step} : 16'd0;
    for (int k = 0; k < 4; k++) begin
      read_data |= (address == DELAY + 7'(k)) ? {9'd0, delay[k]} : 16'd0;
    end
    for (int r = 0; r < 3; r++) begin
      read_data |= (address == RADIUS + 7'(r)) ? radius[r] : 16'd0;
    end
    for (int t = 0; t < 2; t++) begin
      read_data |= (address == THRESHOLD + 7'(t)) ? threshold[t] : 16'd0;
    end
    for (int g = 0; g < 8; g++) begin
      read_data |= (address == 7'h10 + 7'(g)) ? tail_gain_written[16 * (g ^ 1) +: 16] : 16'd0;
      read_data |= (address == 7'h18 + 7'(g)) ? tail_gain_used[16 * (g ^ 1) +: 16] : 16'd0;
    end
    for (int p = 0; p < 32; p++) begin
      read_data |= (address == 7'h20 + 7'(p)) ? phasor[p] : 16'd0;
    end
    for (int arm = 0; arm < 4; arm++) begin
      for (int i = 0; i < TAPS_PER_ARM; i++) begin
        for (int part = 0; part < 2; part++) begin
          read_data |= (address == INIT_TAP + 7'(2 * (3 * arm + i) + part)) ?
              init_tap[2 * (TAPS_PER_ARM * arm + i) + part] : 16'd0;
        end
      end
    end
  end

  // Phasors of the subcarrier in S1
  for (genvar k = 0; k < 4; k++) begin : g_phasor_select
    assign phasor_select[16*k +: 16] = phasor[{word_subcarrier, 2'(k)}];
  end

  // Burst snapshot
  logic [1:0]  snapshot_control;
  logic [7:0]  snapshot_step;

  always_ff @(posedge clk) begin
    if (start_accept) begin
      snapshot_control <= control;
      snapshot_step <= step;
      for (int k = 0; k < 4; k++) begin
        burst_delays[7*k +: 7] <= delay[k];
        burst_phasors[16*k +: 16] <= phasor_select[16*k +: 16];
      end
      for (int r = 0; r < 3; r++) begin
        burst_radius[16*r +: 16] <= radius[r];
      end
      for (int t = 0; t < 2; t++) begin
        burst_threshold[16*t +: 16] <= threshold[t];
      end
      for (int j = 0; j < TAPS; j++) begin
        burst_init_taps[32*j +: 32] <= {init_tap[2*j], init_tap[2*j + 1]};
      end
    end
  end

  assign burst_short_enable = snapshot_control[0];
  assign burst_tail_enable = snapshot_control[1];
  assign burst_mu_s = snapshot_step[3:0];
  assign burst_mu_t = snapshot_step[7:4];

endmodule
