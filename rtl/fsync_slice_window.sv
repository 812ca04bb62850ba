// The slice's quarter of the row window, one SRAM per bank.
module fsync_slice_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] bank_data [4];
  logic        rd_pending;
  logic [1:0]  rd_bank;
  logic        out_clk;

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write;
    logic       read;
    logic [7:0] addr;

    assign write = wr_en && wr_addr[9:8] == 2'(b);
    assign read = rd_en && rd_addr[9:8] == 2'(b);
    assign addr = write ? wr_addr[7:0] : rd_addr[7:0];

    fsync_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce_in   (write | read),
      .we_in   (write),
      .addr_in (addr),
      .wd_in   (wr_data),
      .rd_out  (bank_data[b])
    );
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= rd_addr[9:8];
  end

  // The output holds the last row read, since a bank without a read has no defined data.
  fsync_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rd_pending),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rd_data <= bank_data[rd_bank];
  end

endmodule
