// Simulation model of the 256x64 SRAM macro with replacing writes.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // PROTOCOL
  // The window enables a bank only to read or to write it, so a write enable
  // without the chip enable is a fault of the design behind the pins.
  always_ff @(posedge clk) begin
    if (we_in === 1'b1 && ce_in !== 1'b1) begin
      $error("%m: we_in at 1 without ce_in");
    end
  end

  // Read before write in one cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
