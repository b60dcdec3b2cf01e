// Tap store macro behind its own clock gate
module tap_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;
  logic chip_enable;

  // The macro sees an edge only in cycles with an access.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Scan shift opens the gate, so the enable is held low to keep the contents.
  assign chip_enable = select && !scan_en;

  fakeram7_128x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (chip_enable)
  );

endmodule
