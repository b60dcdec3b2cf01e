// Tap store sequencer
//
// At every burst start the idle tap set is loaded for the burst's subcarrier, either from its words in
// the tap store or, when the subcarrier's valid bit is clear, whole from the initial taps. The first read
// leaves in the burst_load cycle itself, because the last word must reach the accumulators exactly in time
// for the first symbol's S7 cycle when F = 2 TAPS_PER_ARM + 2. Once the departing set has drained we
// write it back through the same port, with loads first. The sequencer also keeps the tap valid bits, the
// restart marks and each subcarrier's saved delay line samples.
module tap_sequencer #(
  parameter int TAPS_PER_ARM = 2
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      burst_load,
  input  logic                                      burst_set,
  input  logic [2:0]                                burst_subcarrier,
  input  logic                                      restart_valid,
  input  logic [7:0]                                restart_mask,
  input  logic                                      update_error_valid,
  input  logic                                      update_error_set,
  input  logic                                      drain_valid,
  input  logic                                      drain_set,
  input  logic [2*32*4*TAPS_PER_ARM-1:0]            accumulators,
  input  logic                                      save_valid,
  input  logic                                      save_set,
  input  logic [40*((TAPS_PER_ARM > 1) ? TAPS_PER_ARM - 1 : 1)-1:0] save_samples,
  output logic                                      load_init,
  output logic                                      load_word_valid,
  output logic                                      load_set,
  output logic [2:0]                                load_word,
  output logic [63:0]                               load_data,
  output logic                                      restore_valid,
  output logic                                      restore_set,
  output logic [40*((TAPS_PER_ARM > 1) ? TAPS_PER_ARM - 1 : 1)-1:0] restore_samples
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

  localparam int TAPS = 4 * TAPS_PER_ARM;
  localparam int WORDS = 2 * TAPS_PER_ARM;
  localparam int DEPTH = (TAPS_PER_ARM > 1) ? TAPS_PER_ARM - 1 : 1;
  localparam int INDEX = (WORDS > 4) ? 3 : (WORDS > 2) ? 2 : 1;

  logic [7:0] tap_valid;
  logic live [2];
  logic marked [2];
  logic holding [2];
  logic [2:0] set_subcarrier [2];

  // load source
  logic load_hit;
  logic read_start;

  assign load_hit = tap_valid[burst_subcarrier];
  assign load_init = burst_load && !load_hit;
  assign read_start = burst_load && load_hit;

  // store reads
  logic read_busy;
  logic [2:0] read_word;
  logic read_set;
  logic [2:0] read_subcarrier;
  logic read_now;
  logic [6:0] read_address;

  assign read_now = read_start || read_busy;
  assign read_address = read_busy ? {1'b0, read_subcarrier, read_word} : {1'b0, burst_subcarrier, 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_word <= 3'd0;
    end else if (read_start) begin
      read_busy <= 1'b1;
      read_word <= 3'd1;
    end else if (read_busy) begin
      read_busy <= read_word != 3'(WORDS - 1);
      read_word <= read_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_set <= burst_set;
      read_subcarrier <= burst_subcarrier;
    end
  end

  // read data to the accumulators
  logic return_set;
  logic [63:0] ram_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_word_valid <= 1'b0;
    end else begin
      load_word_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      load_word <= read_busy ? read_word : 3'd0;
      return_set <= read_busy ? read_set : burst_set;
    end
  end

  assign load_set = load_init ? burst_set : return_set;
  assign load_data = ram_read_data;

  // write-back
  // Both sets can drain within a few cycles of each other when a burst is cut off just after the previous
  // one ended, so each set has its own waiting flag and the port serves them one after the other.
  logic waiting [2];
  logic write_active;
  logic write_set;
  logic [2:0] write_word;
  logic [2:0] write_subcarrier;
  logic [63:0] write_data;
  logic write_start;
  logic start_set;
  logic write_now;
  logic write_last;
  logic [63:0] store_word [2][WORDS];
  logic fetch_set;
  logic [INDEX-1:0] fetch_word;

  assign start_set = !waiting[0];
  assign write_start = !write_active && (waiting[0] || waiting[1]);
  assign write_now = write_active && !read_now;
  assign write_last = write_now && write_word == 3'(WORDS - 1);
  assign fetch_set = write_start ? start_set : write_set;
  assign fetch_word = write_start ? INDEX'(0) : INDEX'(write_word + 3'd1);

  // The even tap goes to the upper half of its word.
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int w = 0; w < WORDS; w++) begin
        store_word[set][w] = {accumulators[32*(TAPS*set+2*w) +: 32], accumulators[32*(TAPS*set+2*w+1) +: 32]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (!rst_n) begin
        waiting[set] <= 1'b0;
      end else if (drain_valid && drain_set == 1'(set)) begin
        waiting[set] <= 1'b1;
      end else if (write_start && start_set == 1'(set)) begin
        waiting[set] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_word <= 3'd0;
    end else if (write_start) begin
      write_active <= 1'b1;
      write_word <= 3'd0;
    end else if (write_now) begin
      write_active <= !write_last;
      write_word <= write_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_set <= start_set;
      write_subcarrier <= set_subcarrier[start_set];
    end
  end

  always_ff @(posedge clk) begin
    if (write_start || (write_now && !write_last)) begin
      write_data <= store_word[fetch_set][fetch_word];
    end
  end

  // tap store port, loads first
  tap_ram u_tap_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (read_now || write_now),
    .write      (write_now),
    .address    (read_now ? read_address : {1'b0, write_subcarrier, write_word}),
    .write_data (write_data),
    .read_data  (ram_read_data)
  );

  // set ownership and restart marks
  // A restart marks every set that still holds the subcarrier, so that its write-back leaves the bit clear.
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      holding[set] = live[set] || waiting[set] || (write_active && write_set == 1'(set));
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (!rst_n) begin
        live[set] <= 1'b0;
        marked[set] <= 1'b0;
      end else if (burst_load && burst_set == 1'(set)) begin
        live[set] <= 1'b1;
        marked[set] <= 1'b0;
      end else begin
        if (drain_valid && drain_set == 1'(set)) begin
          live[set] <= 1'b0;
        end
        if (restart_valid && holding[set] && restart_mask[set_subcarrier[set]]) begin
          marked[set] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (burst_load && burst_set == 1'(set)) begin
        set_subcarrier[set] <= burst_subcarrier;
      end
    end
  end

  // tap valid bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        tap_valid[s] <= 1'b0;
      end else if (restart_valid && restart_mask[s]) begin
        tap_valid[s] <= 1'b0;
      end else if (write_last && write_subcarrier == 3'(s) && !marked[write_set]) begin
        tap_valid[s] <= 1'b1;
      end
    end
  end

  // saved delay line samples
  if (TAPS_PER_ARM > 1) begin : g_saved
    logic [40*DEPTH-1:0] saved [8];

    always_ff @(posedge clk) begin
      for (int s = 0; s < 8; s++) begin
        if (save_valid && set_subcarrier[save_set] == 3'(s)) begin
          saved[s] <= save_samples;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restore_valid <= 1'b0;
      end else begin
        restore_valid <= burst_load;
      end
    end

    always_ff @(posedge clk) begin
      if (burst_load) begin
        restore_set <= burst_set;
        restore_samples <= load_hit ? saved[burst_subcarrier] : '0;
      end
    end

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      save_valid |-> live[save_set]);
  end else begin : g_no_saved
    assign restore_valid = 1'b0;
    assign restore_set = 1'b0;
    assign restore_samples = '0;
  end

  // ordering invariants of the store port and the tap sets
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    burst_load |-> !holding[burst_set] && !read_busy);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    burst_load |-> !(holding[0] && set_subcarrier[0] == burst_subcarrier)
                && !(holding[1] && set_subcarrier[1] == burst_subcarrier));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_now |-> !read_now);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    drain_valid |-> live[drain_set] && !waiting[drain_set] && !(write_active && write_set == drain_set));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    update_error_valid |-> live[update_error_set]);

endmodule
