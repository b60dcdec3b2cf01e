// Balas-REQ reflection equalizer, top level
//
// Symbols enter at the north pins, pass the echo cancellation (history copies, echo taps, echo sum) and
// the short equalizer, and leave at the south pins. The error from the equalizer output adapts the short
// taps every symbol, and the same error seen through the main taps adapts the shared tail gains once per
// round. Scan chains are stitched in layout, so
// scan_out is tied low here.
`ifndef BALAS_REQ_TAPS_PER_ARM
`define BALAS_REQ_TAPS_PER_ARM 2
`endif

module balas_req #(
  parameter int TAPS_PER_ARM = `BALAS_REQ_TAPS_PER_ARM
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_config,
  input  logic        in_burst_start,
  input  logic [2:0]  in_subcarrier,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic        out_config,
  output logic        out_burst_start,
  output logic [2:0]  out_subcarrier,
  output logic [39:0] out_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAPS = 4 * TAPS_PER_ARM;
  localparam int SAVED = (TAPS_PER_ARM > 1) ? TAPS_PER_ARM - 1 : 1;

  assign scan_out = 8'd0;

  // Reset leaves: west and east wings hold history copies and echo taps 0, 1 and 2, 3
  logic [3:0] west_rst_n;
  logic [8:0] centre_rst_n;
  logic [3:0] east_rst_n;
  logic [3:0] history_rst_n;
  logic [3:0] tap_rst_n;

  assign history_rst_n = {east_rst_n[1:0], west_rst_n[1:0]};
  assign tap_rst_n = {east_rst_n[3:2], west_rst_n[3:2]};

  // Front end
  logic        word_valid;
  logic        word_config;
  logic [2:0]  word_subcarrier;
  logic [7:0]  word_header;
  logic [15:0] word_value;
  logic        start_accept;
  logic        protocol_error;
  logic [15:0] read_data;
  logic        burst_load;
  logic [2:0]  burst_subcarrier;
  logic        burst_set;
  logic        s1_end;
  logic        history_valid;
  logic        history_first;
  logic        history_end;
  logic        history_set;
  logic        history_readback;
  logic [2:0]  history_subcarrier;
  logic [6:0]  history_ring;
  logic [6:0]  history_fill;
  logic [31:0] history_payload;
  logic [27:0] history_delays;

  // Burst snapshot
  logic                burst_short_enable;
  logic                burst_tail_enable;
  logic [3:0]          burst_mu_s;
  logic [3:0]          burst_mu_t;
  logic [27:0]         burst_delays;
  logic [47:0]         burst_radius;
  logic [31:0]         burst_threshold;
  logic [63:0]         burst_phasors;
  logic [63:0]         phasor_select;
  logic [32*TAPS-1:0]  burst_init_taps;
  logic                restart_valid;
  logic [7:0]          restart_mask;

  // Tail
  logic         tail_write;
  logic [2:0]   tail_write_index;
  logic [15:0]  tail_write_data;
  logic [127:0] gain_written;
  logic [127:0] gain_used;
  logic [47:0]  gain_next;
  logic [3:0]   sum_valid;
  logic [159:0] sums;

  // Echo path
  logic         gain_load;
  logic         sample_valid;
  logic [127:0] samples;
  logic [239:0] echoes;

  // S6 bundle
  logic        s6_valid;
  logic        s6_first;
  logic        s6_end;
  logic        s6_set;
  logic [2:0]  s6_subcarrier;
  logic [39:0] s6_u;
  logic        s6_readback;
  logic [6:0]  s6_readback_address;
  logic [15:0] s6_readback_data;

  // Equalizer and adaptation
  logic [16*TAPS-1:0]   taps;
  logic [2*32*TAPS-1:0] accumulators;
  logic                 restore_valid;
  logic                 restore_set;
  logic [40*SAVED-1:0]  restore_samples;
  logic                 save_valid;
  logic                 save_set;
  logic [40*SAVED-1:0]  save_samples;
  logic                 s8_valid;
  logic                 s8_first;
  logic                 s8_end;
  logic                 s8_set;
  logic [2:0]           s8_subcarrier;
  logic [39:0]          s8_y;
  logic [40*TAPS_PER_ARM-1:0] update_samples;
  logic                 error_valid;
  logic                 error_set;
  logic                 error_end;
  logic [15:0]          error;
  logic                 update_error_valid;
  logic                 update_error_set;
  logic                 update_error_end;
  logic [15:0]          update_error;
  logic [31:0]          error_taps;
  logic                 tail_valid;
  logic                 tail_set;
  logic                 tail_end;
  logic [15:0]          tail_error;
  logic                 load_init;
  logic                 load_word_valid;
  logic                 load_set;
  logic [2:0]           load_word;
  logic [63:0]          load_data;
  logic                 drain_valid;
  logic                 drain_set;

  stream_in #(
    .TAPS_PER_ARM  (TAPS_PER_ARM),
    .WEST_LEAVES   (4),
    .CENTRE_LEAVES (9),
    .EAST_LEAVES   (4)
  ) u_stream_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_config          (in_config),
    .in_burst_start     (in_burst_start),
    .in_subcarrier      (in_subcarrier),
    .in_data            (in_data),
    .in_ready           (in_ready),
    .west_rst_n         (west_rst_n),
    .centre_rst_n       (centre_rst_n),
    .east_rst_n         (east_rst_n),
    .word_valid         (word_valid),
    .word_config        (word_config),
    .word_subcarrier    (word_subcarrier),
    .word_header        (word_header),
    .word_value         (word_value),
    .start_accept       (start_accept),
    .protocol_error     (protocol_error),
    .read_data          (read_data),
    .burst_delays       (burst_delays),
    .burst_load         (burst_load),
    .burst_subcarrier   (burst_subcarrier),
    .burst_set          (burst_set),
    .s1_end             (s1_end),
    .history_valid      (history_valid),
    .history_first      (history_first),
    .history_end        (history_end),
    .history_set        (history_set),
    .history_readback   (history_readback),
    .history_subcarrier (history_subcarrier),
    .history_ring       (history_ring),
    .history_fill       (history_fill),
    .history_payload    (history_payload),
    .history_delays     (history_delays)
  );

  config_regs #(
    .TAPS_PER_ARM (TAPS_PER_ARM)
  ) u_config_regs (
    .clk                (clk),
    .rst_n              (centre_rst_n[0]),
    .word_valid         (word_valid),
    .word_config        (word_config),
    .word_subcarrier    (word_subcarrier),
    .word_header        (word_header),
    .word_value         (word_value),
    .start_accept       (start_accept),
    .protocol_error     (protocol_error),
    .tail_gain_written  (gain_written),
    .tail_gain_used     (gain_used),
    .read_data          (read_data),
    .tail_write         (tail_write),
    .tail_write_index   (tail_write_index),
    .tail_write_data    (tail_write_data),
    .restart_valid      (restart_valid),
    .restart_mask       (restart_mask),
    .burst_short_enable (burst_short_enable),
    .burst_tail_enable  (burst_tail_enable),
    .burst_mu_s         (burst_mu_s),
    .burst_mu_t         (burst_mu_t),
    .burst_delays       (burst_delays),
    .burst_radius       (burst_radius),
    .burst_threshold    (burst_threshold),
    .burst_phasors      (burst_phasors),
    .phasor_select      (phasor_select),
    .burst_init_taps    (burst_init_taps)
  );

  tail_update u_tail_update (
    .clk               (clk),
    .rst_n             (centre_rst_n[3]),
    .start_accept      (start_accept),
    .start_subcarrier  (word_subcarrier),
    .tail_write        (tail_write),
    .tail_write_index  (tail_write_index),
    .tail_write_data   (tail_write_data),
    .burst_tail_enable (burst_tail_enable),
    .burst_mu_t        (burst_mu_t),
    .s1_end            (s1_end),
    .sum_valid         (sum_valid),
    .sums              (sums),
    .gain_written      (gain_written),
    .gain_used         (gain_used)
  );

  echo_gain u_echo_gain (
    .clk           (clk),
    .rst_n         (centre_rst_n[1]),
    .start_accept  (start_accept),
    .phasor_select (phasor_select),
    .burst_load    (burst_load),
    .gain_used     (gain_used),
    .burst_phasors (burst_phasors),
    .gain_next     (gain_next)
  );

  // Echo taps, each with its own history copy
  for (genvar k = 0; k < 4; k++) begin : g_echo
    history_copy u_history_copy (
      .clk            (clk),
      .rst_n          (history_rst_n[k]),
      .scan_en        (scan_en),
      .sym_valid      (history_valid),
      .sym_first      (history_first),
      .sym_subcarrier (history_subcarrier),
      .sym_ring       (history_ring),
      .sym_fill       (history_fill),
      .sym_data       (history_payload),
      .delay          (history_delays[7*k +: 7]),
      .sample         (samples[32*k +: 32])
    );

    echo_tap u_echo_tap (
      .clk          (clk),
      .rst_n        (tap_rst_n[k]),
      .gain_load    (gain_load),
      .gain_next    (gain_next[12*k +: 12]),
      .sample_valid (sample_valid),
      .sample       (samples[32*k +: 32]),
      .echo         (echoes[60*k +: 60]),
      .burst_load   (burst_load),
      .burst_set    (burst_set),
      .burst_phasor (burst_phasors[16*k +: 16]),
      .tail_valid   (tail_valid),
      .tail_set     (tail_set),
      .tail_end     (tail_end),
      .tail_error   (tail_error),
      .sum_valid    (sum_valid[k]),
      .sum          (sums[40*k +: 40])
    );
  end

  echo_sum u_echo_sum (
    .clk                 (clk),
    .rst_n               (centre_rst_n[2]),
    .history_valid       (history_valid),
    .history_first       (history_first),
    .history_end         (history_end),
    .history_set         (history_set),
    .history_readback    (history_readback),
    .history_subcarrier  (history_subcarrier),
    .history_payload     (history_payload),
    .gain_load           (gain_load),
    .sample_valid        (sample_valid),
    .echoes              (echoes),
    .s6_valid            (s6_valid),
    .s6_first            (s6_first),
    .s6_end              (s6_end),
    .s6_set              (s6_set),
    .s6_subcarrier       (s6_subcarrier),
    .s6_u                (s6_u),
    .s6_readback         (s6_readback),
    .s6_readback_address (s6_readback_address),
    .s6_readback_data    (s6_readback_data)
  );

  // Short equalizer and adaptation loop
  short_eq #(
    .TAPS_PER_ARM (TAPS_PER_ARM)
  ) u_short_eq (
    .clk             (clk),
    .rst_n           (centre_rst_n[4]),
    .s6_valid        (s6_valid),
    .s6_first        (s6_first),
    .s6_end          (s6_end),
    .s6_set          (s6_set),
    .s6_subcarrier   (s6_subcarrier),
    .s6_u            (s6_u),
    .taps            (taps),
    .restore_valid   (restore_valid),
    .restore_set     (restore_set),
    .restore_samples (restore_samples),
    .save_valid      (save_valid),
    .save_set        (save_set),
    .save_samples    (save_samples),
    .s8_valid        (s8_valid),
    .s8_first        (s8_first),
    .s8_end          (s8_end),
    .s8_set          (s8_set),
    .s8_subcarrier   (s8_subcarrier),
    .s8_y            (s8_y),
    .update_samples  (update_samples),
    .error_taps      (error_taps)
  );

  rde_error #(
    .TAPS_PER_ARM (TAPS_PER_ARM)
  ) u_rde_error (
    .clk                (clk),
    .rst_n              (centre_rst_n[5]),
    .burst_load         (burst_load),
    .burst_set          (burst_set),
    .burst_radius       (burst_radius),
    .burst_threshold    (burst_threshold),
    .s8_valid           (s8_valid),
    .s8_end             (s8_end),
    .s8_set             (s8_set),
    .s8_y               (s8_y),
    .error_valid        (error_valid),
    .error_set          (error_set),
    .error_end          (error_end),
    .error              (error),
    .update_error_valid (update_error_valid),
    .update_error_set   (update_error_set),
    .update_error_end   (update_error_end),
    .update_error       (update_error)
  );

  tail_error u_tail_error (
    .clk         (clk),
    .rst_n       (centre_rst_n[5]),
    .error_valid (error_valid),
    .error_set   (error_set),
    .error_end   (error_end),
    .error       (error),
    .error_taps  (error_taps),
    .tail_valid  (tail_valid),
    .tail_set    (tail_set),
    .tail_end    (tail_end),
    .tail_error  (tail_error)
  );

  tap_update #(
    .TAPS_PER_ARM (TAPS_PER_ARM)
  ) u_tap_update (
    .clk                (clk),
    .rst_n              (centre_rst_n[6]),
    .burst_load         (burst_load),
    .burst_set          (burst_set),
    .burst_mu_s         (burst_mu_s),
    .burst_short_enable (burst_short_enable),
    .burst_init_taps    (burst_init_taps),
    .update_error_valid (update_error_valid),
    .update_error_set   (update_error_set),
    .update_error_end   (update_error_end),
    .update_error       (update_error),
    .update_samples     (update_samples),
    .load_init          (load_init),
    .load_word_valid    (load_word_valid),
    .load_set           (load_set),
    .load_word          (load_word),
    .load_data          (load_data),
    .taps               (taps),
    .accumulators       (accumulators),
    .drain_valid        (drain_valid),
    .drain_set          (drain_set)
  );

  tap_sequencer #(
    .TAPS_PER_ARM (TAPS_PER_ARM)
  ) u_tap_sequencer (
    .clk                (clk),
    .rst_n              (centre_rst_n[7]),
    .scan_en            (scan_en),
    .burst_load         (burst_load),
    .burst_set          (burst_set),
    .burst_subcarrier   (burst_subcarrier),
    .restart_valid      (restart_valid),
    .restart_mask       (restart_mask),
    .update_error_valid (update_error_valid),
    .update_error_set   (update_error_set),
    .drain_valid        (drain_valid),
    .drain_set          (drain_set),
    .accumulators       (accumulators),
    .save_valid         (save_valid),
    .save_set           (save_set),
    .save_samples       (save_samples),
    .load_init          (load_init),
    .load_word_valid    (load_word_valid),
    .load_set           (load_set),
    .load_word          (load_word),
    .load_data          (load_data),
    .restore_valid      (restore_valid),
    .restore_set        (restore_set),
    .restore_samples    (restore_samples)
  );

  stream_out #(
    .TAPS_PER_ARM (TAPS_PER_ARM)
  ) u_stream_out (
    .clk                 (clk),
    .rst_n               (centre_rst_n[8]),
    .s6_readback         (s6_readback),
    .s6_readback_address (s6_readback_address),
    .s6_readback_data    (s6_readback_data),
    .s8_valid            (s8_valid),
    .s8_first            (s8_first),
    .s8_subcarrier       (s8_subcarrier),
    .s8_y                (s8_y),
    .out_valid           (out_valid),
    .out_config          (out_config),
    .out_burst_start     (out_burst_start),
    .out_subcarrier      (out_subcarrier),
    .out_data            (out_data)
  );

endmodule
