// Confirmation of the chosen phase by two row-then-column decoding iterations.
module fsync_confirm
  import fsync_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              abort,
  input  logic              start,
  input  logic [9:0]        confirm_limit,
  input  logic              rsyn_valid,
  input  logic [7:0]        rsyn_row,
  input  logic [SYN_W-1:0]  rsyn,
  input  logic              rsyn_done,
  input  logic              csyn_done,
  output logic              c_rd_valid,
  output logic [7:0]        c_rd_col,
  input  logic [SYN_W-1:0]  c_rd_data,
  output logic [1:0]        corr_valid,
  output logic [15:0]       corr_col,
  output logic [2*SYN_W-1:0] corr_mask,
  output logic              done,
  output logic              pass,
  output logic [9:0]        failures
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ISSUE,
    DRAIN
  } state_t;

  localparam logic [1:0] PASS_R1 = 2'd0;
  localparam logic [1:0] PASS_C2 = 2'd3;
  localparam logic [SYN_W-1:0] H_COL_FIRST = h_col_const(0);
  localparam logic [SYN_W-1:0] H_ROW_FIRST = h_row_const(0);

  state_t state;
  logic [1:0] pass_index;       // R1, C1, R2, C2
  logic column_pass;
  logic counting_pass;
  logic [7:0] issue_index;
  logic csyn_seen;
  logic flush;
  logic busy;
  logic drained;
  logic pass_start;

  assign column_pass = pass_index[0];
  assign counting_pass = pass_index[1];
  assign flush = abort || start;
  assign pass_start = (state == ISSUE) && (issue_index == '0);

  // PASS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      pass_index <= PASS_R1;
      issue_index <= '0;
      csyn_seen <= 1'b0;
    end else if (start) begin
      state <= LOAD;
      pass_index <= PASS_R1;
      issue_index <= '0;
      csyn_seen <= 1'b0;
    end else begin
      if (csyn_done) begin
        csyn_seen <= 1'b1;
      end
      case (state)
        LOAD: begin
          if (rsyn_done) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          issue_index <= issue_index + 8'd1;
          if (issue_index == 8'd255) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            pass_index <= pass_index + 2'd1;
            state <= (pass_index == PASS_C2) ? IDLE : ISSUE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // C1 waits for the C syndromes as well as for the end of R1.
  assign drained = !busy && (pass_index != PASS_R1 || csyn_seen);

  // REQUESTS
  logic read_request;
  logic [7:0] request_index;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_request <= 1'b0;
      c_rd_valid <= 1'b0;
    end else begin
      read_request <= (state == ISSUE) && !column_pass;
      c_rd_valid <= (state == ISSUE) && column_pass;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= issue_index;
  end

  assign c_rd_col = request_index;

  // C WORD RETURN
  logic [C_READ_LATENCY-1:0] column_pending;
  logic column_arrival;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      column_pending <= '0;
    end else begin
      column_pending <= C_READ_LATENCY'({column_pending, c_rd_valid});
    end
  end

  assign column_arrival = column_pending[C_READ_LATENCY-1];

  // R SYNDROME STORE
  logic row_valid;
  logic [SYN_W-1:0] row_syndrome;
  logic store_busy;
  logic write_valid;
  logic [7:0] write_row;
  logic [SYN_W-1:0] write_syndrome;
  logic [1:0] update_valid;
  logic [15:0] update_row;
  logic [SYN_W-2:0] action_sums;

  fsync_rsyn_store u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .load_valid        (rsyn_valid && state == LOAD),
    .load_row          (rsyn_row),
    .load_syndrome     (rsyn),
    .read_valid        (read_request),
    .read_row          (request_index),
    .read_out_valid    (row_valid),
    .read_out_syndrome (row_syndrome),
    .write_valid       (write_valid),
    .write_row         (write_row),
    .write_syndrome    (write_syndrome),
    .update_valid      (update_valid),
    .update_row        (update_row),
    .update_sums       (action_sums),
    .busy              (store_busy)
  );

  // DECODER INPUT
  logic syndrome_valid;
  logic [SYN_W-1:0] syndrome;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= column_arrival || row_valid;
    end
  end

  always_ff @(posedge clk) begin
    syndrome <= column_arrival ? c_rd_data : row_syndrome;
  end

  // DECODER
  logic decoded_valid;
  logic decoded_success;
  logic [1:0] decoded_count;
  logic [8:0] decoded_position0;
  logic [8:0] decoded_position1;
  logic [SYN_W-1:0] decoded_syndrome;
  logic decoder_busy;

  fsync_bch_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .in_valid      (syndrome_valid),
    .in_syndrome   (syndrome),
    .out_valid     (decoded_valid),
    .out_success   (decoded_success),
    .out_count     (decoded_count),
    .out_position0 (decoded_position0),
    .out_position1 (decoded_position1),
    .out_syndrome  (decoded_syndrome),
    .busy          (decoder_busy)
  );

  // WORD INDEX AND H VECTOR AT THE DECODER OUTPUT
  // Words leave the decoder in index order without gaps, so h_col(r) and h_row(c) are stepped.
  logic [7:0] word_index;
  logic [8:0] h_s1;
  logic [8:0] h_s3;
  logic [SYN_W-2:0] h_sums;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (pass_start) begin
      word_index <= '0;
    end else if (decoded_valid) begin
      word_index <= word_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      h_s1 <= column_pass ? H_ROW_FIRST[8:0] : H_COL_FIRST[8:0];
      h_s3 <= column_pass ? H_ROW_FIRST[17:9] : H_COL_FIRST[17:9];
    end else if (decoded_valid) begin
      h_s1 <= gf_mul(h_s1, alpha_pow(1));
      h_s3 <= gf_mul(h_s3, alpha_pow(3));
    end
  end

  // h_row(255) of the parity column is {1, 0, 0}
  assign h_sums = (column_pass && word_index == 8'd255) ? '0 : {h_s3, h_s1};

  // ACTIONS
  logic corrected;
  logic first_error;
  logic second_error;

  assign corrected = decoded_valid && decoded_success;
  assign first_error = corrected && (decoded_count != 2'd0);
  assign second_error = corrected && (decoded_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      corr_valid <= '0;
      write_valid <= 1'b0;
      update_valid <= '0;
    end else begin
      corr_valid[0] <= first_error && (column_pass || decoded_position0[8]);
      corr_valid[1] <= second_error && !column_pass && decoded_position1[8];
      write_valid <= decoded_valid && !column_pass;
      update_valid[0] <= first_error && column_pass && !decoded_position0[8];
      update_valid[1] <= second_error && column_pass && !decoded_position1[8];
    end
  end

  // An R word corrects C words at its row-part columns, a C word clears itself.
  logic [7:0] action_position0;
  logic [7:0] action_position1;

  always_ff @(posedge clk) begin
    corr_col[7:0] <= column_pass ? word_index : decoded_position0[7:0];
    corr_mask[SYN_W-1:0] <= column_pass ? decoded_syndrome : {1'b1, h_sums};
    action_position0 <= decoded_position0[7:0];
    action_position1 <= decoded_position1[7:0];
    action_sums <= h_sums;
    write_row <= word_index;
    write_syndrome <= decoded_success ? '0 : decoded_syndrome;
  end

  // Port 1 serves R passes only, so its mask is h_col(r) with P set.
  assign corr_col[15:8] = action_position1;
  assign corr_mask[2*SYN_W-1:SYN_W] = {1'b1, action_sums};
  assign update_row = {action_position1, action_position0};

  // CORRECTION LANDING
  logic [CORR_LATENCY-2:0] correction_landing;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      correction_landing <= '0;
    end else begin
      correction_landing <= (CORR_LATENCY-1)'({correction_landing, |corr_valid});
    end
  end

  assign busy = read_request || c_rd_valid || (|column_pending) || syndrome_valid || store_busy
                || decoder_busy || (|corr_valid) || write_valid || (|update_valid)
                || (|correction_landing);

  // FAILURES AND VERDICT
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      failures <= '0;
    end else if (decoded_valid && !decoded_success && counting_pass) begin
      failures <= failures + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      done <= (state == DRAIN) && drained && (pass_index == PASS_C2);
      if ((state == DRAIN) && drained && (pass_index == PASS_C2)) begin
        pass <= (failures <= confirm_limit);
      end
    end
  end

endmodule
