// Row input, reset register and the fan-out registers beside each slice.
module fsync_input
  import fsync_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_pin_n,        // raw reset pin, for the port registers
  output logic                     rst_n,            // registered reset of the clk domain

  // RX PORTS
  input  logic [255:0]             rx_data,
  input  logic                     rx_valid,

  // ROW STREAM TO THE SCHEDULER AND OUTPUT
  output logic                     row_valid,
  output logic [9:0]               row_count,        // row number of the row at the port registers

  // SLOT PLAN FOR THE NEXT ROW
  input  logic [PHASES-1:0]        plan_clear,
  input  logic [PHASES-1:0]        plan_accum,
  input  logic [PHASES-1:0]        plan_eval,
  input  logic [18*PHASES-1:0]     plan_h,           // {S3, S1} of h_col for each slot
  input  logic [8*PHASES-1:0]      plan_col,         // global column of each slot
  input  logic                     plan_absorb,
  input  logic                     plan_syn,

  // WINDOW READ, ALREADY DELAYED BY THE OUTPUT UNIT
  input  logic                     read_enable,
  input  logic [9:0]               read_address,

  // DECODER READS AND CORRECTIONS
  input  logic                     c_rd_valid,
  input  logic [7:0]               c_rd_col,
  input  logic [1:0]               corr_valid,
  input  logic [15:0]              corr_col,
  input  logic [37:0]              corr_mask,

  // COLUMN 255 FOR THE COMBINE STAGE
  output logic                     column_255,

  // SLICE PORTS, SLICE k AT THE k-TH FIELD
  output logic [3:0]               slice_rst_n,
  output logic [3:0]               slice_valid,
  output logic [4*64-1:0]          slice_data,
  output logic [4*10-1:0]          slice_wr_addr,
  output logic [3:0]               slice_rd_en,
  output logic [4*10-1:0]          slice_rd_addr,
  output logic [4*PHASES-1:0]      slice_clear,
  output logic [4*PHASES-1:0]      slice_accum,
  output logic [4*SYN_W*PHASES-1:0] slice_h,
  output logic [4*PHASES-1:0]      slice_eval,
  output logic [4*6*PHASES-1:0]    slice_col,
  output logic [3:0]               slice_absorb,
  output logic [3:0]               slice_syn_en,
  output logic [4*2-1:0]           slice_syn_slot,
  output logic [3:0]               slice_syn_xor,
  output logic [4*2-1:0]           slice_corr_valid,
  output logic [4*12-1:0]          slice_corr_col,
  output logic [4*38-1:0]          slice_corr_mask
);

  // RESET REGISTER
  always_ff @(posedge clk) begin
    rst_n <= rst_pin_n;
  end

  // RX PORT REGISTERS
  logic [255:0] rx_data_q;

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
  end

  // VALID ROW COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
    end else if (row_valid) begin
      row_count <= row_count + 10'd1;
    end
  end

  // FAN-OUT REGISTERS
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [PHASES-1:0]   eval_owner;
    logic [6*PHASES-1:0] local_col;
    logic                absorb_owner;
    logic                syn_owner;
    logic                read_owner;
    logic [1:0]          corr_owner;

    logic                rst_q;
    logic                valid_q;
    logic                rd_en_q;
    logic [PHASES-1:0]   clear_q;
    logic [PHASES-1:0]   accum_q;
    logic [PHASES-1:0]   eval_q;
    logic                absorb_q;
    logic                syn_en_q;
    logic                decoder_read_q;
    logic [1:0]          corr_valid_q;
    logic [63:0]         data_q;
    logic [9:0]          wr_addr_q;
    logic [9:0]          rd_addr_q;
    logic [18*PHASES-1:0] h_q;
    logic [6*PHASES-1:0] col_q;
    logic [11:0]         corr_col_q;
    logic [37:0]         corr_mask_q;

    // owning slice of each column
    for (genvar s = 0; s < PHASES; s++) begin : g_slot
      assign eval_owner[s] = plan_eval[s] && (plan_col[8*s+7 -: 2] == 2'(k));
      if (s == 1) begin : g_decoder_slot
        assign local_col[6*s+5 -: 6] = c_rd_valid ? c_rd_col[5:0] : plan_col[8*s+5 -: 6];
      end else begin : g_plain_slot
        assign local_col[6*s+5 -: 6] = plan_col[8*s+5 -: 6];
      end
    end

    assign absorb_owner = plan_absorb && (plan_col[15:14] == 2'(k));
    assign syn_owner = plan_syn && (plan_col[7:6] == 2'(k));
    assign read_owner = c_rd_valid && (c_rd_col[7:6] == 2'(k));
    assign corr_owner[0] = corr_valid[0] && (corr_col[7:6] == 2'(k));
    assign corr_owner[1] = corr_valid[1] && (corr_col[15:14] == 2'(k));

    // controls
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        rd_en_q <= 1'b0;
        clear_q <= '0;
        accum_q <= '0;
        eval_q <= '0;
        absorb_q <= 1'b0;
        syn_en_q <= 1'b0;
        decoder_read_q <= 1'b0;
        corr_valid_q <= '0;
      end else begin
        valid_q <= row_valid;
        rd_en_q <= read_enable;
        clear_q <= row_valid ? plan_clear : '0;
        accum_q <= row_valid ? plan_accum : '0;
        eval_q <= row_valid ? eval_owner : '0;
        absorb_q <= row_valid && absorb_owner;
        syn_en_q <= (row_valid && syn_owner) || read_owner;
        decoder_read_q <= c_rd_valid;
        corr_valid_q <= corr_owner;
      end
    end

    // reset delayed like the row
    always_ff @(posedge clk) begin
      rst_q <= rst_n;
    end

    // data and addresses
    always_ff @(posedge clk) begin
      data_q <= rx_data_q[64*k +: 64];
      wr_addr_q <= row_count;
      rd_addr_q <= read_address;
      h_q <= plan_h;
      col_q <= local_col;
      corr_col_q <= {corr_col[13:8], corr_col[5:0]};
      corr_mask_q <= corr_mask;
    end

    assign slice_rst_n[k] = rst_q;
    assign slice_valid[k] = valid_q;
    assign slice_data[64*k +: 64] = data_q;
    assign slice_wr_addr[10*k +: 10] = wr_addr_q;
    assign slice_rd_en[k] = rd_en_q;
    assign slice_rd_addr[10*k +: 10] = rd_addr_q;
    assign slice_clear[PHASES*k +: PHASES] = clear_q;
    assign slice_accum[PHASES*k +: PHASES] = accum_q;
    assign slice_eval[PHASES*k +: PHASES] = eval_q;
    assign slice_col[6*PHASES*k +: 6*PHASES] = col_q;
    assign slice_absorb[k] = absorb_q;
    assign slice_syn_en[k] = syn_en_q;
    assign slice_corr_valid[2*k +: 2] = corr_valid_q;
    assign slice_corr_col[12*k +: 12] = corr_col_q;
    assign slice_corr_mask[38*k +: 38] = corr_mask_q;

    // the parity bit of h_col is always set
    for (genvar s = 0; s < PHASES; s++) begin : g_h
      assign slice_h[SYN_W*(PHASES*k+s) +: SYN_W] = {1'b1, h_q[18*s +: 18]};
    end

    // R syndromes come from slot 0 with the broadcast, C reads from slot 1 without it
    assign slice_syn_slot[2*k +: 2] = {1'b0, decoder_read_q};
    assign slice_syn_xor[k] = !decoder_read_q;
  end

  assign column_255 = slice_data[255];

endmodule
