// Input side of the block: pin registers (S0), the reset tree, and burst framing in S1.
//
// Every word is registered at the north pins and judged in S1 against the framing rules, in stream order.
// An accepted symbol gets its subcarrier's ring position and fill count, and a read packet picks up its
// register value, so both leave S1 as one payload. For F > 6 the extra front-end stages follow S1, and the
// last of them feeds the history copies.
module stream_in #(
  parameter int TAPS_PER_ARM = 2,
  parameter int WEST_LEAVES = 4,
  parameter int CENTRE_LEAVES = 9,
  parameter int EAST_LEAVES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_config,
  input  logic                     in_burst_start,
  input  logic [2:0]               in_subcarrier,
  input  logic [31:0]              in_data,
  output logic                     in_ready,
  output logic [WEST_LEAVES-1:0]   west_rst_n,
  output logic [CENTRE_LEAVES-1:0] centre_rst_n,
  output logic [EAST_LEAVES-1:0]   east_rst_n,
  output logic                     word_valid,
  output logic                     word_config,
  output logic [2:0]               word_subcarrier,
  output logic [7:0]               word_header,
  output logic [15:0]              word_value,
  output logic                     start_accept,
  output logic                     protocol_error,
  input  logic [15:0]              read_data,
  input  logic [27:0]              burst_delays,
  output logic                     burst_load,
  output logic [2:0]               burst_subcarrier,
  output logic                     burst_set,
  output logic                     s1_end,
  output logic                     history_valid,
  output logic                     history_first,
  output logic                     history_end,
  output logic                     history_set,
  output logic                     history_readback,
  output logic [2:0]               history_subcarrier,
  output logic [6:0]               history_ring,
  output logic [6:0]               history_fill,
  output logic [31:0]              history_payload,
  output logic [27:0]              history_delays
);

  localparam int FRONT_END = (2 * TAPS_PER_ARM + 2 > 6) ? 2 * TAPS_PER_ARM + 2 : 6;
  localparam int EXTRA = FRONT_END - 6;
  localparam int STAGES = EXTRA + 1;

  // Reset tree
  logic reset_pin_n;
  logic reset_west_n;
  logic reset_centre_n;
  logic reset_east_n;
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_west_n <= reset_pin_n;
    reset_centre_n <= reset_pin_n;
    reset_east_n <= reset_pin_n;
    in_ready <= reset_centre_n;
    unit_rst_n <= reset_centre_n;
    west_rst_n <= {WEST_LEAVES{reset_west_n}};
    centre_rst_n <= {CENTRE_LEAVES{reset_centre_n}};
    east_rst_n <= {EAST_LEAVES{reset_east_n}};
  end

  // S0 pin registers
  logic        word_burst_start;
  logic [31:0] word_data;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_config <= in_config;
    word_burst_start <= in_burst_start;
    word_subcarrier <= in_subcarrier;
    word_data <= in_data;
  end

  // Framing state
  logic       burst_open;
  logic [4:0] position;
  logic       have_last;
  logic [2:0] last_subcarrier;
  logic [5:0] start_age;
  logic       current_set;

  // S1 decisions
  logic symbol;
  logic read_packet;
  logic same_subcarrier;
  logic start_allowed;
  logic follows;
  logic accept;
  logic burst_full;
  logic cut_off;

  assign symbol = word_valid && !word_config;
  assign read_packet = word_valid && word_config && word_data[31];
  assign same_subcarrier = word_subcarrier == last_subcarrier;
  assign start_allowed = start_age[5] && !(have_last && same_subcarrier);
  assign follows = burst_open && !word_burst_start && same_subcarrier;

  assign start_accept = symbol && !burst_open && word_burst_start && start_allowed;
  assign accept = start_accept || (symbol && follows);
  assign burst_full = symbol && follows && position == 5'd31;
  assign cut_off = symbol && burst_open && !follows;
  assign protocol_error = cut_off || (symbol && !burst_open && word_burst_start && !start_allowed);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      burst_open <= 1'b0;
      position <= 5'd0;
      have_last <= 1'b0;
      last_subcarrier <= 3'd0;
      current_set <= 1'b0;
    end else if (start_accept) begin
      burst_open <= 1'b1;
      position <= 5'd1;
      have_last <= 1'b1;
      last_subcarrier <= word_subcarrier;
      current_set <= !current_set;
    end else if (accept) begin
      burst_open <= !burst_full;
      position <= position + 5'd1;
    end else if (cut_off) begin
      burst_open <= 1'b0;
    end
  end

  // Cycles since the last accepted start, held at 32
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      start_age <= 6'd32;
    end else if (start_accept) begin
      start_age <= 6'd1;
    end else if (!start_age[5]) begin
      start_age <= start_age + 6'd1;
    end
  end

  // Ring position and fill per subcarrier
  // A burst cut off after an odd count gives its unpaired symbol back, so the next burst starts on a pair.
  logic [6:0] ring [8];
  logic [7:0] wrapped;
  logic [6:0] ring_now;
  logic [6:0] fill_now;

  assign ring_now = ring[word_subcarrier];
  assign fill_now = wrapped[word_subcarrier] ? 7'd127 : ring_now;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!unit_rst_n) begin
        ring[s] <= 7'd0;
        wrapped[s] <= 1'b0;
      end else if (accept && word_subcarrier == 3'(s)) begin
        ring[s] <= ring[s] + 7'd1;
        wrapped[s] <= wrapped[s] || ring[s] == 7'd127;
      end else if (cut_off && position[0] && last_subcarrier == 3'(s)) begin
        ring[s] <= ring[s] - 7'd1;
      end
    end
  end

  // S1 and extra front-end stages
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_first;
  logic [STAGES-1:0]       stage_end;
  logic [STAGES-1:0]       stage_set;
  logic [STAGES-1:0]       stage_readback;
  logic [STAGES-1:0][2:0]  stage_subcarrier;
  logic [STAGES-1:0][6:0]  stage_ring;
  logic [STAGES-1:0][6:0]  stage_fill;
  logic [STAGES-1:0][31:0] stage_payload;
  logic [31:0]             readback_payload;

  assign readback_payload = {9'd0, word_data[30:24], read_data};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_end[0] <= 1'b0;
      stage_readback[0] <= 1'b0;
      burst_load <= 1'b0;
    end else begin
      stage_valid[0] <= accept;
      stage_end[0] <= burst_full || cut_off;
      stage_readback[0] <= read_packet;
      burst_load <= start_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || cut_off || read_packet) begin
      stage_first[0] <= start_accept;
      stage_set[0] <= current_set ^ start_accept;
      stage_subcarrier[0] <= word_subcarrier;
      stage_ring[0] <= ring_now;
      stage_fill[0] <= fill_now;
      stage_payload[0] <= read_packet ? readback_payload : word_data;
    end
  end

  for (genvar i = 1; i < STAGES; i++) begin : g_extra
    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        stage_valid[i] <= 1'b0;
        stage_end[i] <= 1'b0;
        stage_readback[i] <= 1'b0;
      end else begin
        stage_valid[i] <= stage_valid[i-1];
        stage_end[i] <= stage_end[i-1];
        stage_readback[i] <= stage_readback[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid[i-1] || stage_end[i-1] || stage_readback[i-1]) begin
        stage_first[i] <= stage_first[i-1];
        stage_set[i] <= stage_set[i-1];
        stage_subcarrier[i] <= stage_subcarrier[i-1];
        stage_ring[i] <= stage_ring[i-1];
        stage_fill[i] <= stage_fill[i-1];
        stage_payload[i] <= stage_payload[i-1];
      end
    end
  end

  // Delays for the history copies
  // The snapshot changes at S1, so with extra stages the history side keeps its own copy from the
  // burst's first symbol on, which covers the last symbols of the burst before.
  if (EXTRA == 0) begin : g_delays_direct
    assign history_delays = burst_delays;
  end else begin : g_delays_staged
    logic [27:0] staged_delays;

    always_ff @(posedge clk) begin
      if (stage_valid[STAGES-2] && stage_first[STAGES-2]) begin
        staged_delays <= burst_delays;
      end
    end

    assign history_delays = staged_delays;
  end

  assign word_header = word_data[31:24];
  assign word_value = word_data[15:0];

  assign burst_subcarrier = stage_subcarrier[0];
  assign burst_set = stage_set[0];
  assign s1_end = stage_end[0];

  assign history_valid = stage_valid[STAGES-1];
  assign history_first = stage_first[STAGES-1];
  assign history_end = stage_end[STAGES-1];
  assign history_set = stage_set[STAGES-1];
  assign history_readback = stage_readback[STAGES-1];
  assign history_subcarrier = stage_subcarrier[STAGES-1];
  assign history_ring = stage_ring[STAGES-1];
  assign history_fill = stage_fill[STAGES-1];
  assign history_payload = stage_payload[STAGES-1];

  // Assertions hold from the first whole reset on
  // A random start state can break their invariants until then. Four cycles of reset at the leaf
  // mean a reset of the minimum length at the pin, which clears every unit.
  bit [3:0] reset_low = '0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= {reset_low[2:0], !unit_rst_n};
    if (&reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // Framing invariants
  // Burst ends at least two slots apart let the correlators rotate one burst sum while the next accumulates.
  assert property (@(posedge clk) disable iff (!reset_seen || unit_rst_n !== 1'b1) start_accept |-> start_age == 6'd32);
  assert property (@(posedge clk) disable iff (!reset_seen || unit_rst_n !== 1'b1) stage_end[0] |=> !stage_end[0]);
  assert property (@(posedge clk) disable iff (!reset_seen || unit_rst_n !== 1'b1) burst_open |-> position != 5'd0);
  assert property (@(posedge clk) disable iff (!reset_seen || unit_rst_n !== 1'b1) !(start_accept && cut_off));

endmodule
