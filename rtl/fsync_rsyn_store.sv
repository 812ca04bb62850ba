// R syndromes of the confirmation, kept as two XOR shares in two register files.
module fsync_rsyn_store
  import fsync_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               load_valid,         // R syndrome during B(b)
  input  logic [7:0]         load_row,
  input  logic [SYN_W-1:0]   load_syndrome,
  input  logic               read_valid,         // R pass read of both shares
  input  logic [7:0]         read_row,
  output logic               read_out_valid,     // the files' read data, one edge after the read
  output logic [SYN_W-1:0]   read_out_syndrome,
  input  logic               write_valid,        // R pass write-back
  input  logic [7:0]         write_row,
  input  logic [SYN_W-1:0]   write_syndrome,
  input  logic [1:0]         update_valid,       // C pass read-modify-write of share i
  input  logic [15:0]        update_row,
  input  logic [SYN_W-2:0]   update_sums,        // S3 and S1 of the mask, whose P bit is always 1
  output logic               busy
);

  // LOAD REGISTER
  logic staged_load_valid;
  logic [7:0] staged_load_row;
  logic [SYN_W-1:0] staged_load_syndrome;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      staged_load_valid <= 1'b0;
    end else begin
      staged_load_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_load_row <= load_row;
    staged_load_syndrome <= load_syndrome;
  end

  // R PASS READ STAGE
  logic read_returned;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_returned <= 1'b0;
    end else begin
      read_returned <= read_valid;
    end
  end

  // SHARE FILES
  logic [1:0][SYN_W-1:0] share;
  logic [1:0] update_returned;
  logic [SYN_W-2:0] returned_sums;

  always_ff @(posedge clk) begin
    returned_sums <= update_sums;
  end

  for (genvar f = 0; f < 2; f++) begin : gen_share
    logic [7:0] own_row;
    logic [7:0] returned_row;             // row of the word read at the last edge
    logic bypass_valid;                   // an update was written at the last edge
    logic [7:0] bypass_row;
    logic [SYN_W-1:0] bypass_share;
    logic [SYN_W-1:0] current;
    logic [SYN_W-1:0] updated;
    // Bits 31:19 and 63:51 of a word are never written or read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic write_enable;
    logic [7:0] target_row;
    logic [SYN_W-1:0] target_share;
    logic [63:0] write_mask;

    assign own_row = update_row[8*f +: 8];

    // Read stage
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        update_returned[f] <= 1'b0;
      end else begin
        update_returned[f] <= update_valid[f];
      end
    end

    always_ff @(posedge clk) begin
      returned_row <= update_valid[f] ? own_row : read_row;
    end

    fsync_regfile_128x64 u_regfile (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (read_valid || update_valid[f]),
      .read_address  (update_valid[f] ? own_row[7:1] : read_row[7:1]),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (target_row[7:1]),
      .write_data    ({13'd0, target_share, 13'd0, target_share}),
      .write_mask    (write_mask)
    );

    assign share[f] = returned_row[0] ? read_data[32 +: SYN_W] : read_data[0 +: SYN_W];

    // Modify with bypass
    // The macro returns the old word when the previous update of the same row is written at
    // the read edge, so that update's share is taken from the bypass register instead.
    assign current = (bypass_valid && bypass_row == returned_row) ? bypass_share : share[f];
    assign updated = current ^ {1'b1, returned_sums};

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        bypass_valid <= 1'b0;
      end else begin
        bypass_valid <= update_returned[f];
      end
    end

    always_ff @(posedge clk) begin
      bypass_row <= returned_row;
      bypass_share <= updated;
    end

    // Write port
    always_comb begin
      write_enable = 1'b1;
      if (update_returned[f]) begin
        target_row = returned_row;
        target_share = updated;
      end else if (write_valid) begin
        target_row = write_row;
        target_share = (f == 0) ? write_syndrome : '0;
      end else begin
        write_enable = staged_load_valid;
        target_row = staged_load_row;
        target_share = (f == 0) ? staged_load_syndrome : '0;
      end
    end

    assign write_mask = target_row[0] ? {13'd0, {SYN_W{1'b1}}, 32'd0} : {45'd0, {SYN_W{1'b1}}};
  end

  // R PASS OUTPUT
  assign read_out_valid = read_returned;
  assign read_out_syndrome = share[0] ^ share[1];

  assign busy = read_returned || (|update_returned);

endmodule
