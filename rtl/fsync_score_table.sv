// Score table of the phase search in one 256x32 SRAM.
module fsync_score_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // SCHEDULER WRITES
  input  logic       write_valid,
  input  logic [7:0] write_address,
  input  logic [7:0] write_score,

  // CONFIGURATION READS
  input  logic       read_request,        // held until read_valid
  input  logic [7:0] read_address,
  output logic       read_valid,
  output logic [7:0] read_score
);

  // PORT ARBITRATION
  // A read waits while the scheduler writes, so a read that meets a write to its
  // address returns the new score. The requester sees read_valid through a port
  // register, so its request is ignored for two cycles after read_valid.
  logic        read_issue;
  logic        read_busy;
  logic        read_wait;
  logic        read_settle;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wd;
  logic [31:0] ram_rd;

  assign read_issue = read_request && !write_valid && !read_busy && !read_wait && !read_valid && !read_settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_busy <= 1'b0;
      read_wait <= 1'b0;
      read_valid <= 1'b0;
      read_settle <= 1'b0;
    end else begin
      ram_ce <= write_valid || read_issue;
      ram_we <= write_valid;
      read_busy <= read_issue;
      read_wait <= read_busy;
      read_valid <= read_wait;
      read_settle <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= write_valid ? write_address : read_address;
    ram_wd <= {24'd0, write_score};
  end

  // MACRO
  fsync_sram_256x32 u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (ram_rd)
  );

  // READ DATA
  // Scores take the low byte of each word.
  logic unused_bits;

  assign unused_bits = ^ram_rd[31:8];

  always_ff @(posedge clk) begin
    if (read_wait) begin
      read_score <= ram_rd[7:0];
    end
  end

endmodule
