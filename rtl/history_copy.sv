// One echo tap's history ring for all eight subcarriers, stored as pairs of symbols in two SRAM banks.
// Each symbol reads in S2, and the word serves it and the next symbol of its burst, with positions never
// written read as zero. A completed pair is written in the same S2 cycle when its bank has no read and no
// older pair is waiting. Otherwise it waits in a one-pair buffer, which goes first at its bank's next free
// cycle and answers reads of its own word.
module history_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sym_valid,
  input  logic        sym_first,
  input  logic [2:0]  sym_subcarrier,
  input  logic [6:0]  sym_ring,
  input  logic [6:0]  sym_fill,
  input  logic [31:0] sym_data,
  input  logic [6:0]  delay,
  output logic [31:0] sample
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

  // Read request
  logic [6:0] read_position;
  logic       read_request;
  logic       read_bank;
  logic [8:0] read_word;
  logic       masked;

  assign read_position = sym_ring - delay;
  assign read_request = sym_valid && (!read_position[0] || sym_first);
  assign read_bank = read_position[1];
  assign read_word = {sym_subcarrier, read_position[6:1]};
  assign masked = sym_fill < delay;

  // Pair assembly
  logic [31:0] even_data;
  logic        pair_done;
  logic        pair_bank;
  logic [8:0]  pair_word;

  always_ff @(posedge clk) begin
    if (sym_valid && !sym_ring[0]) begin
      even_data <= sym_data;
    end
  end

  assign pair_done = sym_valid && sym_ring[0];
  assign pair_bank = sym_ring[1];
  assign pair_word = {sym_subcarrier, sym_ring[6:1]};

  // Write choice, waiting pair first
  logic        waiting_valid;
  logic [8:0]  waiting_word;
  logic [63:0] waiting_data;
  logic        write_waiting;
  logic        write_pair;
  logic        hold_pair;
  logic        write_any;
  logic        write_bank;
  logic [8:0]  write_word;

  assign write_waiting = waiting_valid && !(read_request && waiting_word[0] == read_bank);
  assign write_pair = pair_done && !write_waiting && !(read_request && pair_bank == read_bank);
  assign hold_pair = pair_done && !write_pair;
  assign write_any = write_waiting || write_pair;
  assign write_word = write_waiting ? waiting_word : pair_word;
  assign write_bank = write_word[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= hold_pair || (waiting_valid && !write_waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_pair) begin
      waiting_word <= pair_word;
      waiting_data <= {even_data, sym_data};
    end
  end

  // Bypass of the waiting pair
  logic        bypass_hit;
  logic [63:0] bypass_data;

  assign bypass_hit = read_request && waiting_valid && waiting_word == read_word;

  // Hits are at least two slots apart, so the word stays here until S4 uses it.
  always_ff @(posedge clk) begin
    if (bypass_hit) begin
      bypass_data <= waiting_data;
    end
  end

  // S2 macro pins
  logic [1:0]  read_on;
  logic [1:0]  write_on;
  logic [1:0]  bank_select;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address [2];
  logic [63:0] write_data;
  logic [63:0] read_data [2];

  assign read_on = {read_request && read_bank, read_request && !read_bank};
  assign write_on = {write_any && write_bank, write_any && !write_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select <= 2'b00;
    end else begin
      bank_select <= read_on | write_on;
    end
  end

  always_ff @(posedge clk) begin
    if (write_any) begin
      write_data <= write_waiting ? waiting_data : {even_data, sym_data};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    always_ff @(posedge clk) begin
      if (read_on[b] || write_on[b]) begin
        bank_write[b] <= write_on[b];
        bank_address[b] <= read_on[b] ? read_word[8:1] : write_word[8:1];
      end
    end

    history_ram u_history_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .select     (bank_select[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (write_data),
      .read_data  (read_data[b])
    );
  end

  // S2 and S3 selection state
  logic s2_valid;
  logic s2_read;
  logic s2_low;
  logic s2_bank;
  logic s2_bypass;
  logic s2_masked;
  logic s3_valid;
  logic s3_read;
  logic s3_low;
  logic s3_bank;
  logic s3_bypass;
  logic s3_masked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= sym_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      s2_read <= read_request;
      s2_low <= read_position[0];
      s2_bank <= read_bank;
      s2_bypass <= bypass_hit;
      s2_masked <= masked;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_read <= s2_read;
      s3_low <= s2_low;
      s3_bank <= s2_bank;
      s3_bypass <= s2_bypass;
      s3_masked <= s2_masked;
    end
  end

  // S4 pair select, bypass and mask
  logic [63:0] stored_word;
  logic [31:0] picked;
  logic [31:0] held;

  assign stored_word = s3_bypass ? bypass_data : read_data[s3_bank];
  assign picked = !s3_read ? held : (s3_low ? stored_word[31:0] : stored_word[63:32]);

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      sample <= s3_masked ? 32'd0 : picked;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_read) begin
      held <= stored_word[31:0];
    end
  end

  // Schedule checks
  no_shared_bank : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (read_on & write_on) == 2'b00);
  no_dropped_pair : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(hold_pair && waiting_valid && !write_waiting));
  bypass_spacing : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(bypass_hit && s2_valid && s2_bypass));

endmodule
