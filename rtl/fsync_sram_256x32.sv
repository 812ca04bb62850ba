// Wrapper of the 256x32 single-port SRAM macro.
module fsync_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  // CLOCK GATE
  // The macro draws its clock pin's energy at every edge that reaches it, and
  // does nothing at an edge with ce_in low, so its clock passes only in the
  // cycles that access it. The gate is open while test_enable is high.
  logic gated_clk;

  fsync_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (gated_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
