// Column accumulators of one search slot with their word read port.
module fsync_slice_accum
  import fsync_pkg::*;
#(
  parameter bit CORRECTIONS = 1'b0        // absorb and correction ports, slot 1 only
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [63:0]            data,
  input  logic                   clear,
  input  logic                   accum,
  input  logic [SYN_W-1:0]       h,
  input  logic [5:0]             read_col,
  input  logic                   absorb,
  input  logic [5:0]             absorb_col,
  input  logic [SYN_W-1:0]       absorb_syn,
  input  logic [1:0]             corr_valid,
  input  logic [11:0]            corr_col,
  input  logic [2*SYN_W-1:0]     corr_mask,
  output logic [SYN_W-1:0]       word
);

  logic [SYN_W-1:0] acc [64];
  logic [SYN_W-1:0] acc_next [64];
  logic [SYN_W-1:0] row_h;
  logic [SYN_W-1:0] extra [64];
  logic             bank_enable;
  logic             bank_clk;

  // ABSORB AND CORRECTIONS
  if (CORRECTIONS) begin : g_extra
    always_comb begin
      for (int c = 0; c < 64; c++) begin
        extra[c] = '0;
        if (absorb && absorb_col == 6'(c)) begin
          extra[c] = extra[c] ^ absorb_syn;
        end
        for (int port = 0; port < 2; port++) begin
          if (corr_valid[port] && corr_col[6*port +: 6] == 6'(c)) begin
            extra[c] = extra[c] ^ corr_mask[SYN_W*port +: SYN_W];
          end
        end
      end
    end

    assign bank_enable = clear | accum | absorb | (|corr_valid);
  end else begin : g_plain
    logic unused_extra;

    assign unused_extra = ^{absorb, absorb_col, absorb_syn, corr_valid, corr_col, corr_mask};

    always_comb begin
      for (int c = 0; c < 64; c++) begin
        extra[c] = '0;
      end
    end

    assign bank_enable = clear | accum;
  end

  // BANK CLOCK GATE
  fsync_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // COLUMN UPDATE
  // The row term is qualified as well, so an open test enable leaves the words unchanged.
  assign row_h = (clear | accum) ? h : '0;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      acc_next[c] = (clear ? '0 : acc[c]) ^ (data[c] ? row_h : '0) ^ extra[c];
    end
  end

  always_ff @(posedge bank_clk) begin
    acc <= acc_next;
  end

  // WORD READ
  always_ff @(posedge clk) begin
    word <= acc[read_col];
  end

endmodule
