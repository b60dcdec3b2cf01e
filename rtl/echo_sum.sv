// Front-end stages S2 to S6 around the history copies.
//
// The input symbol and its tags wait in S2 to S5 while the history copies look up the echo samples and
// the echo taps multiply them. S6 subtracts the four echoes from the scaled symbol, which gives
// u_p = sat_10((32 x_p - E_p + 4) >>> 3), and a readback word passes through S6 in the same register.
module echo_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         history_valid,
  input  logic         history_first,
  input  logic         history_end,
  input  logic         history_set,
  input  logic         history_readback,
  input  logic [2:0]   history_subcarrier,
  input  logic [31:0]  history_payload,
  output logic         gain_load,
  output logic         sample_valid,
  input  logic [239:0] echoes,
  output logic         s6_valid,
  output logic         s6_first,
  output logic         s6_end,
  output logic         s6_set,
  output logic [2:0]   s6_subcarrier,
  output logic [39:0]  s6_u,
  output logic         s6_readback,
  output logic [6:0]   s6_readback_address,
  output logic [15:0]  s6_readback_data
);

  // S2 to S5, index 0 for S2
  logic [3:0]       stage_valid;
  logic [3:0]       stage_first;
  logic [3:0]       stage_end;
  logic [3:0]       stage_set;
  logic [3:0]       stage_readback;
  logic [3:0][2:0]  stage_subcarrier;
  logic [3:0][31:0] stage_payload;

  for (genvar i = 0; i < 4; i++) begin : g_stage
    logic        valid_in;
    logic        first_in;
    logic        end_in;
    logic        set_in;
    logic        readback_in;
    logic [2:0]  subcarrier_in;
    logic [31:0] payload_in;

    if (i == 0) begin : g_head
      assign valid_in = history_valid;
      assign first_in = history_first;
      assign end_in = history_end;
      assign set_in = history_set;
      assign readback_in = history_readback;
      assign subcarrier_in = history_subcarrier;
      assign payload_in = history_payload;
    end else begin : g_body
      assign valid_in = stage_valid[i-1];
      assign first_in = stage_first[i-1];
      assign end_in = stage_end[i-1];
      assign set_in = stage_set[i-1];
      assign readback_in = stage_readback[i-1];
      assign subcarrier_in = stage_subcarrier[i-1];
      assign payload_in = stage_payload[i-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[i] <= 1'b0;
        stage_end[i] <= 1'b0;
        stage_readback[i] <= 1'b0;
      end else begin
        stage_valid[i] <= valid_in;
        stage_end[i] <= end_in;
        stage_readback[i] <= readback_in;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_in || end_in || readback_in) begin
        stage_first[i] <= first_in;
        stage_set[i] <= set_in;
        stage_subcarrier[i] <= subcarrier_in;
        stage_payload[i] <= payload_in;
      end
    end
  end

  // The echo taps switch gains as a first symbol enters S4, and multiply what is valid in S4
  assign gain_load = stage_valid[1] && stage_first[1];
  assign sample_valid = stage_valid[2];

  // S6 subtraction, per component in the order XI, XQ, YI, YQ
  logic [39:0] cancelled;

  for (genvar c = 0; c < 4; c++) begin : g_component
    logic signed [17:0] scaled;
    logic signed [17:0] echo_total;
    logic signed [17:0] difference;
    logic signed [14:0] shifted;

    assign scaled = 18'(signed'(stage_payload[3][8*(3-c) +: 8])) <<< 5;
    assign echo_total = 18'(signed'(echoes[15*(3-c) +: 15]))
                      + 18'(signed'(echoes[60 + 15*(3-c) +: 15]))
                      + 18'(signed'(echoes[120 + 15*(3-c) +: 15]))
                      + 18'(signed'(echoes[180 + 15*(3-c) +: 15]));
    assign difference = scaled - echo_total + 18'sd4;
    assign shifted = 15'(difference >>> 3);
    assign cancelled[10*(3-c) +: 10] = (shifted > 15'sd511) ? 10'h1FF
                                     : (shifted < -15'sd512) ? 10'h200
                                     : shifted[9:0];
  end

  // S6 register
  logic [39:0] s6_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_end <= 1'b0;
      s6_readback <= 1'b0;
    end else begin
      s6_valid <= stage_valid[3];
      s6_end <= stage_end[3];
      s6_readback <= stage_readback[3];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] || stage_end[3] || stage_readback[3]) begin
      s6_first <= stage_first[3];
      s6_set <= stage_set[3];
      s6_subcarrier <= stage_subcarrier[3];
      s6_word <= stage_readback[3] ? {8'd0, stage_payload[3]} : cancelled;
    end
  end

  assign s6_u = s6_word;
  assign s6_readback_address = s6_word[22:16];
  assign s6_readback_data = s6_word[15:0];

endmodule
