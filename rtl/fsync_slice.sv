// Column slice with its window quarter, slot accumulators and verdict pipeline.
module fsync_slice
  import fsync_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  input  logic                    in_valid,
  input  logic [63:0]             in_data,
  input  logic [9:0]              in_wr_addr,
  input  logic                    in_rd_en,
  input  logic [9:0]              in_rd_addr,
  input  logic [PHASES-1:0]       in_clear,
  input  logic [PHASES-1:0]       in_accum,
  input  logic [SYN_W*PHASES-1:0] in_h,
  input  logic [PHASES-1:0]       in_eval,
  input  logic [6*PHASES-1:0]     in_col,
  input  logic                    in_absorb,
  input  logic                    in_syn_en,
  input  logic [1:0]              in_syn_slot,
  input  logic                    in_syn_xor,
  input  logic [SYN_W-1:0]        in_bcast,
  input  logic [1:0]              in_corr_valid,
  input  logic [11:0]             in_corr_col,
  input  logic [2*SYN_W-1:0]      in_corr_mask,
  output logic [SYN_W-1:0]        out_partial,
  output logic [PHASES-1:0]       out_verdict,
  output logic [SYN_W-1:0]        out_syn,
  output logic [63:0]             out_rd_data
);

  // SCAN
  // Chains are stitched in the layout, so the outputs are tied low here.
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};
  assign scan_out = '0;

  // PORT REGISTERS
  logic                    rst_q;
  logic                    valid_q;
  logic [63:0]             data_q;
  logic [9:0]              wr_addr_q;
  logic                    rd_en_q;
  logic [9:0]              rd_addr_q;
  logic [PHASES-1:0]       clear_q;
  logic [PHASES-1:0]       accum_q;
  logic [SYN_W*PHASES-1:0] h_q;
  logic [PHASES-1:0]       eval_q;
  logic [6*PHASES-1:0]     col_q;
  logic                    absorb_q;
  logic                    syn_en_q;
  logic [1:0]              syn_slot_q;
  logic                    syn_xor_q;
  logic [SYN_W-1:0]        bcast_q;
  logic [1:0]              corr_valid_q;
  logic [11:0]             corr_col_q;
  logic [2*SYN_W-1:0]      corr_mask_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      rd_en_q <= 1'b0;
      clear_q <= '0;
      accum_q <= '0;
      eval_q <= '0;
      absorb_q <= 1'b0;
      syn_en_q <= 1'b0;
      corr_valid_q <= '0;
    end else begin
      valid_q <= in_valid;
      rd_en_q <= in_rd_en;
      clear_q <= in_clear;
      accum_q <= in_accum;
      eval_q <= in_eval;
      absorb_q <= in_absorb;
      syn_en_q <= in_syn_en;
      corr_valid_q <= in_corr_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
    wr_addr_q <= in_wr_addr;
    rd_addr_q <= in_rd_addr;
    h_q <= in_h;
    col_q <= in_col;
    syn_slot_q <= in_syn_slot;
    syn_xor_q <= in_syn_xor;
    bcast_q <= in_bcast;
    corr_col_q <= in_corr_col;
    corr_mask_q <= in_corr_mask;
  end

  // WINDOW
  fsync_slice_window u_window (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .wr_en   (valid_q),
    .wr_addr (wr_addr_q),
    .wr_data (data_q),
    .rd_en   (rd_en_q),
    .rd_addr (rd_addr_q),
    .rd_data (out_rd_data)
  );

  // PARTIAL ROW SYNDROME
  fsync_slice_rowsyn u_rowsyn (
    .clk     (clk),
    .data    (data_q),
    .partial (out_partial)
  );

  // ABSORB DELAY
  // An absorb meets the broadcast of its own row three edges after the port register.
  logic [2:0] absorb_delay;
  logic [5:0] absorb_col_delay [3];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      absorb_delay <= '0;
    end else begin
      absorb_delay <= {absorb_delay[1:0], absorb_q};
    end
  end

  always_ff @(posedge clk) begin
    absorb_col_delay[0] <= col_q[6 +: 6];
    absorb_col_delay[1] <= absorb_col_delay[0];
    absorb_col_delay[2] <= absorb_col_delay[1];
  end

  // SLOT ACCUMULATORS
  logic [SYN_W-1:0] word [PHASES];

  for (genvar s = 0; s < PHASES; s++) begin : g_slot
    if (s == 1) begin : g_absorb
      fsync_slice_accum #(
        .CORRECTIONS (1'b1)
      ) u_accum (
        .clk        (clk),
        .scan_en    (scan_en),
        .data       (data_q),
        .clear      (clear_q[s]),
        .accum      (accum_q[s]),
        .h          (h_q[SYN_W*s +: SYN_W]),
        .read_col   (col_q[6*s +: 6]),
        .absorb     (absorb_delay[2]),
        .absorb_col (absorb_col_delay[2]),
        .absorb_syn (bcast_q),
        .corr_valid (corr_valid_q),
        .corr_col   (corr_col_q),
        .corr_mask  (corr_mask_q),
        .word       (word[s])
      );
    end else begin : g_plain
      fsync_slice_accum #(
        .CORRECTIONS (1'b0)
      ) u_accum (
        .clk        (clk),
        .scan_en    (scan_en),
        .data       (data_q),
        .clear      (clear_q[s]),
        .accum      (accum_q[s]),
        .h          (h_q[SYN_W*s +: SYN_W]),
        .read_col   (col_q[6*s +: 6]),
        .absorb     (1'b0),
        .absorb_col ('0),
        .absorb_syn ('0),
        .corr_valid ('0),
        .corr_col   ('0),
        .corr_mask  ('0),
        .word       (word[s])
      );
    end
  end

  // WORD PIPELINE
  // Each word travels beside the round trip of its row to the broadcast.
  logic [SYN_W-1:0]  word_delay [2][PHASES];
  logic [PHASES-1:0] eval_delay [3];
  logic [2:0]        syn_en_delay;
  logic [1:0]        syn_slot_delay [3];
  logic [2:0]        syn_xor_delay;

  always_ff @(posedge clk) begin
    word_delay[0] <= word;
    word_delay[1] <= word_delay[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      eval_delay[0] <= '0;
      eval_delay[1] <= '0;
      eval_delay[2] <= '0;
      syn_en_delay <= '0;
    end else begin
      eval_delay[0] <= eval_q;
      eval_delay[1] <= eval_delay[0];
      eval_delay[2] <= eval_delay[1];
      syn_en_delay <= {syn_en_delay[1:0], syn_en_q};
    end
  end

  always_ff @(posedge clk) begin
    syn_slot_delay[0] <= syn_slot_q;
    syn_slot_delay[1] <= syn_slot_delay[0];
    syn_slot_delay[2] <= syn_slot_delay[1];
    syn_xor_delay <= {syn_xor_delay[1:0], syn_xor_q};
  end

  // ZERO TEST AND SYNDROME READ
  logic [SYN_W-1:0]  result [PHASES];
  logic [PHASES-1:0] verdict;
  logic [SYN_W-1:0]  syn_word;

  always_comb begin
    syn_word = '0;
    for (int s = 0; s < PHASES; s++) begin
      result[s] = word_delay[1][s] ^ bcast_q;
      verdict[s] = eval_delay[2][s] && result[s] == '0;
      if (syn_slot_delay[2] == 2'(s)) begin
        syn_word = syn_xor_delay[2] ? result[s] : word_delay[1][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_verdict <= verdict;
    out_syn <= syn_en_delay[2] ? syn_word : '0;
  end

endmodule
