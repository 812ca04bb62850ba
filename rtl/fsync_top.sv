// Frame synchronizer top level with four column slices.
module fsync_top
  import fsync_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sensor_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [255:0] rx_data,
  input  logic         rx_valid,
  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         tx_block_start,
  output logic         tx_lock,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready
);

  // RESET
  logic core_rst_n;

  // ROW STREAM
  logic       row_valid;
  logic [9:0] row_count;
  logic       column_255;

  // SLOT PLAN
  logic [PHASES-1:0]    plan_clear;
  logic [PHASES-1:0]    plan_accum;
  logic [PHASES-1:0]    plan_eval;
  logic [18*PHASES-1:0] plan_h;
  logic [8*PHASES-1:0]  plan_col;
  logic                 plan_absorb;
  logic                 plan_syn;

  // WINDOW READ
  logic       read_enable;
  logic [9:0] read_address;

  // SLICE PORTS
  logic [3:0]                slice_rst_n;
  logic [3:0]                slice_valid;
  logic [4*64-1:0]           slice_data;
  logic [4*10-1:0]           slice_wr_addr;
  logic [3:0]                slice_rd_en;
  logic [4*10-1:0]           slice_rd_addr;
  logic [4*PHASES-1:0]       slice_clear;
  logic [4*PHASES-1:0]       slice_accum;
  logic [4*SYN_W*PHASES-1:0] slice_h;
  logic [4*PHASES-1:0]       slice_eval;
  logic [4*6*PHASES-1:0]     slice_col;
  logic [3:0]                slice_absorb;
  logic [3:0]                slice_syn_en;
  logic [4*2-1:0]            slice_syn_slot;
  logic [3:0]                slice_syn_xor;
  logic [4*2-1:0]            slice_corr_valid;
  logic [4*12-1:0]           slice_corr_col;
  logic [4*2*SYN_W-1:0]      slice_corr_mask;
  logic [SYN_W-1:0]          bcast;
  logic [4*SYN_W-1:0]        slice_partial;
  logic [4*PHASES-1:0]       slice_verdict;
  logic [4*SYN_W-1:0]        slice_syn;
  logic [4*64-1:0]           slice_rd_data;

  // CONFIRMATION
  logic              confirm_start;
  logic              rsyn_valid;
  logic [7:0]        rsyn_row;
  logic [SYN_W-1:0]  rsyn;
  logic              rsyn_done;
  logic              csyn_done;
  logic              c_rd_valid;
  logic [7:0]        c_rd_col;
  logic [SYN_W-1:0]  c_rd_data;
  logic [1:0]        corr_valid;
  logic [15:0]       corr_col;
  logic [2*SYN_W-1:0] corr_mask;
  logic              confirm_done;
  logic              confirm_pass;
  logic [9:0]        confirm_failures;

  // LOCK
  logic       confirming;
  logic       pair_valid;
  logic [7:0] pair_score;
  logic       locked;
  logic       lock_declare;
  logic       confirm_fail;
  logic       loss;

  // SCORE TABLE
  logic       score_write;
  logic [7:0] score_address;
  logic [7:0] score_value;
  logic       score_rd_req;
  logic [7:0] score_rd_addr;
  logic       score_rd_valid;
  logic [7:0] score_rd_data;

  // CONFIGURATION
  logic [7:0]  threshold;
  logic [7:0]  margin;
  logic [9:0]  confirm_limit;
  logic [7:0]  loss_threshold;
  logic [7:0]  loss_count;
  logic        restart;
  logic        search_count_clear;
  logic [1:0]  state;
  logic [7:0]  phase;
  logic [7:0]  best_score;
  logic [7:0]  search_count;
  logic        search_event_valid;
  logic [31:0] search_event_data;
  logic        event_valid;
  logic [3:0]  event_code;
  logic [31:0] event_data;

  // SENSOR
  logic       sensor_start_request;
  logic [3:0] sensor_mode_request;
  logic       sensor_busy;
  logic       sensor_in_reset;
  logic       sensor_result_valid;
  logic [9:0] sensor_result_temperature;
  logic [7:0] sensor_result_droop;
  logic       sensor_clk;
  logic       sensor_start;
  logic [3:0] sensor_mode;
  logic [9:0] sensor_temperature;
  logic [7:0] sensor_droop;
  logic       sensor_valid;

  // INPUT AND FAN-OUT
  fsync_input u_input (
    .clk              (clk),
    .rst_pin_n        (rst_n),
    .rst_n            (core_rst_n),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .row_valid        (row_valid),
    .row_count        (row_count),
    .plan_clear       (plan_clear),
    .plan_accum       (plan_accum),
    .plan_eval        (plan_eval),
    .plan_h           (plan_h),
    .plan_col         (plan_col),
    .plan_absorb      (plan_absorb),
    .plan_syn         (plan_syn),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .c_rd_valid       (c_rd_valid),
    .c_rd_col         (c_rd_col),
    .corr_valid       (corr_valid),
    .corr_col         (corr_col),
    .corr_mask        (corr_mask),
    .column_255       (column_255),
    .slice_rst_n      (slice_rst_n),
    .slice_valid      (slice_valid),
    .slice_data       (slice_data),
    .slice_wr_addr    (slice_wr_addr),
    .slice_rd_en      (slice_rd_en),
    .slice_rd_addr    (slice_rd_addr),
    .slice_clear      (slice_clear),
    .slice_accum      (slice_accum),
    .slice_h          (slice_h),
    .slice_eval       (slice_eval),
    .slice_col        (slice_col),
    .slice_absorb     (slice_absorb),
    .slice_syn_en     (slice_syn_en),
    .slice_syn_slot   (slice_syn_slot),
    .slice_syn_xor    (slice_syn_xor),
    .slice_corr_valid (slice_corr_valid),
    .slice_corr_col   (slice_corr_col),
    .slice_corr_mask  (slice_corr_mask)
  );

  // SLICES
  fsync_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .in_valid      (slice_valid[0]),
    .in_data       (slice_data[0 +: 64]),
    .in_wr_addr    (slice_wr_addr[0 +: 10]),
    .in_rd_en      (slice_rd_en[0]),
    .in_rd_addr    (slice_rd_addr[0 +: 10]),
    .in_clear      (slice_clear[0 +: PHASES]),
    .in_accum      (slice_accum[0 +: PHASES]),
    .in_h          (slice_h[0 +: SYN_W*PHASES]),
    .in_eval       (slice_eval[0 +: PHASES]),
    .in_col        (slice_col[0 +: 6*PHASES]),
    .in_absorb     (slice_absorb[0]),
    .in_syn_en     (slice_syn_en[0]),
    .in_syn_slot   (slice_syn_slot[0 +: 2]),
    .in_syn_xor    (slice_syn_xor[0]),
    .in_bcast      (bcast),
    .in_corr_valid (slice_corr_valid[0 +: 2]),
    .in_corr_col   (slice_corr_col[0 +: 12]),
    .in_corr_mask  (slice_corr_mask[0 +: 2*SYN_W]),
    .out_partial   (slice_partial[0 +: SYN_W]),
    .out_verdict   (slice_verdict[0 +: PHASES]),
    .out_syn       (slice_syn[0 +: SYN_W]),
    .out_rd_data   (slice_rd_data[0 +: 64])
  );

  fsync_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .in_valid      (slice_valid[1]),
    .in_data       (slice_data[64 +: 64]),
    .in_wr_addr    (slice_wr_addr[10 +: 10]),
    .in_rd_en      (slice_rd_en[1]),
    .in_rd_addr    (slice_rd_addr[10 +: 10]),
    .in_clear      (slice_clear[PHASES +: PHASES]),
    .in_accum      (slice_accum[PHASES +: PHASES]),
    .in_h          (slice_h[SYN_W*PHASES +: SYN_W*PHASES]),
    .in_eval       (slice_eval[PHASES +: PHASES]),
    .in_col        (slice_col[6*PHASES +: 6*PHASES]),
    .in_absorb     (slice_absorb[1]),
    .in_syn_en     (slice_syn_en[1]),
    .in_syn_slot   (slice_syn_slot[2 +: 2]),
    .in_syn_xor    (slice_syn_xor[1]),
    .in_bcast      (bcast),
    .in_corr_valid (slice_corr_valid[2 +: 2]),
    .in_corr_col   (slice_corr_col[12 +: 12]),
    .in_corr_mask  (slice_corr_mask[2*SYN_W +: 2*SYN_W]),
    .out_partial   (slice_partial[SYN_W +: SYN_W]),
    .out_verdict   (slice_verdict[PHASES +: PHASES]),
    .out_syn       (slice_syn[SYN_W +: SYN_W]),
    .out_rd_data   (slice_rd_data[64 +: 64])
  );

  fsync_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .in_valid      (slice_valid[2]),
    .in_data       (slice_data[128 +: 64]),
    .in_wr_addr    (slice_wr_addr[20 +: 10]),
    .in_rd_en      (slice_rd_en[2]),
    .in_rd_addr    (slice_rd_addr[20 +: 10]),
    .in_clear      (slice_clear[2*PHASES +: PHASES]),
    .in_accum      (slice_accum[2*PHASES +: PHASES]),
    .in_h          (slice_h[2*SYN_W*PHASES +: SYN_W*PHASES]),
    .in_eval       (slice_eval[2*PHASES +: PHASES]),
    .in_col        (slice_col[12*PHASES +: 6*PHASES]),
    .in_absorb     (slice_absorb[2]),
    .in_syn_en     (slice_syn_en[2]),
    .in_syn_slot   (slice_syn_slot[4 +: 2]),
    .in_syn_xor    (slice_syn_xor[2]),
    .in_bcast      (bcast),
    .in_corr_valid (slice_corr_valid[4 +: 2]),
    .in_corr_col   (slice_corr_col[24 +: 12]),
    .in_corr_mask  (slice_corr_mask[4*SYN_W +: 2*SYN_W]),
    .out_partial   (slice_partial[2*SYN_W +: SYN_W]),
    .out_verdict   (slice_verdict[2*PHASES +: PHASES]),
    .out_syn       (slice_syn[2*SYN_W +: SYN_W]),
    .out_rd_data   (slice_rd_data[128 +: 64])
  );

  fsync_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .in_valid      (slice_valid[3]),
    .in_data       (slice_data[192 +: 64]),
    .in_wr_addr    (slice_wr_addr[30 +: 10]),
    .in_rd_en      (slice_rd_en[3]),
    .in_rd_addr    (slice_rd_addr[30 +: 10]),
    .in_clear      (slice_clear[3*PHASES +: PHASES]),
    .in_accum      (slice_accum[3*PHASES +: PHASES]),
    .in_h          (slice_h[3*SYN_W*PHASES +: SYN_W*PHASES]),
    .in_eval       (slice_eval[3*PHASES +: PHASES]),
    .in_col        (slice_col[18*PHASES +: 6*PHASES]),
    .in_absorb     (slice_absorb[3]),
    .in_syn_en     (slice_syn_en[3]),
    .in_syn_slot   (slice_syn_slot[6 +: 2]),
    .in_syn_xor    (slice_syn_xor[3]),
    .in_bcast      (bcast),
    .in_corr_valid (slice_corr_valid[6 +: 2]),
    .in_corr_col   (slice_corr_col[36 +: 12]),
    .in_corr_mask  (slice_corr_mask[6*SYN_W +: 2*SYN_W]),
    .out_partial   (slice_partial[3*SYN_W +: SYN_W]),
    .out_verdict   (slice_verdict[3*PHASES +: PHASES]),
    .out_syn       (slice_syn[3*SYN_W +: SYN_W]),
    .out_rd_data   (slice_rd_data[192 +: 64])
  );

  // ROW SYNDROME COMBINE
  fsync_combine u_combine (
    .clk        (clk),
    .partial    (slice_partial),
    .column_255 (column_255),
    .bcast      (bcast)
  );

  // SCHEDULER
  fsync_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .row_valid       (row_valid),
    .row_index       (row_count[7:0]),
    .plan_clear      (plan_clear),
    .plan_accum      (plan_accum),
    .plan_eval       (plan_eval),
    .plan_h          (plan_h),
    .plan_col        (plan_col),
    .plan_absorb     (plan_absorb),
    .plan_syn        (plan_syn),
    .slice_verdict   (slice_verdict),
    .slice_syn       (slice_syn),
    .threshold       (threshold),
    .margin          (margin),
    .restart_request (restart),
    .search_count_clear (search_count_clear),
    .lock_declare    (lock_declare),
    .confirm_fail    (confirm_fail),
    .loss            (loss),
    .confirming      (confirming),
    .pair_valid      (pair_valid),
    .pair_score      (pair_score),
    .confirm_start   (confirm_start),
    .rsyn_valid      (rsyn_valid),
    .rsyn_row        (rsyn_row),
    .rsyn            (rsyn),
    .rsyn_done       (rsyn_done),
    .csyn_done       (csyn_done),
    .c_rd_data       (c_rd_data),
    .score_write     (score_write),
    .score_address   (score_address),
    .score_value     (score_value),
    .state           (state),
    .phase           (phase),
    .best_score      (best_score),
    .search_count    (search_count),
    .event_valid     (search_event_valid),
    .event_data      (search_event_data)
  );

  // SCORE TABLE
  fsync_score_table u_score (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_valid   (score_write),
    .write_address (score_address),
    .write_score   (score_value),
    .read_request  (score_rd_req),
    .read_address  (score_rd_addr),
    .read_valid    (score_rd_valid),
    .read_score    (score_rd_data)
  );

  // CONFIRMATION DECODER
  fsync_confirm u_confirm (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .abort         (restart),
    .start         (confirm_start),
    .confirm_limit (confirm_limit),
    .rsyn_valid    (rsyn_valid),
    .rsyn_row      (rsyn_row),
    .rsyn          (rsyn),
    .rsyn_done     (rsyn_done),
    .csyn_done     (csyn_done),
    .c_rd_valid    (c_rd_valid),
    .c_rd_col      (c_rd_col),
    .c_rd_data     (c_rd_data),
    .corr_valid    (corr_valid),
    .corr_col      (corr_col),
    .corr_mask     (corr_mask),
    .done          (confirm_done),
    .pass          (confirm_pass),
    .failures      (confirm_failures)
  );

  // LOCK AND LOSS
  fsync_lock u_lock (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .confirming         (confirming),
    .phase              (phase),
    .confirm_done       (confirm_done),
    .confirm_pass       (confirm_pass),
    .confirm_failures   (confirm_failures),
    .pair_valid         (pair_valid),
    .pair_score         (pair_score),
    .loss_threshold     (loss_threshold),
    .loss_count         (loss_count),
    .restart_request    (restart),
    .locked             (locked),
    .lock_declare       (lock_declare),
    .confirm_fail       (confirm_fail),
    .loss               (loss),
    .search_event_valid (search_event_valid),
    .search_event_data  (search_event_data),
    .event_valid        (event_valid),
    .event_code         (event_code),
    .event_data         (event_data)
  );

  // OUTPUT
  fsync_output u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_pin_n      (rst_n),
    .test_enable    (scan_en),
    .row_valid      (row_valid),
    .row_count      (row_count),
    .phase          (phase),
    .locked         (locked),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .slice_rd_data  (slice_rd_data),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_block_start (tx_block_start),
    .tx_lock        (tx_lock)
  );

  // CONFIGURATION
  fsync_cfg u_cfg (
    .clk                 (clk),
    .port_rst_n          (rst_n),
    .rst_n               (core_rst_n),
    .cfg_in_data         (cfg_in_data),
    .cfg_in_valid        (cfg_in_valid),
    .cfg_in_ready        (cfg_in_ready),
    .cfg_out_data        (cfg_out_data),
    .cfg_out_valid       (cfg_out_valid),
    .cfg_out_ready       (cfg_out_ready),
    .threshold           (threshold),
    .margin              (margin),
    .confirm_limit       (confirm_limit),
    .loss_threshold      (loss_threshold),
    .loss_count          (loss_count),
    .restart             (restart),
    .search_count_clear  (search_count_clear),
    .state               (state),
    .phase               (phase),
    .best_score          (best_score),
    .search_count        (search_count),
    .event_valid         (event_valid),
    .event_code          (event_code),
    .event_data          (event_data),
    .score_rd_req        (score_rd_req),
    .score_rd_addr       (score_rd_addr),
    .score_rd_valid      (score_rd_valid),
    .score_rd_data       (score_rd_data),
    .sensor_start        (sensor_start_request),
    .sensor_mode         (sensor_mode_request),
    .sensor_busy         (sensor_busy),
    .sensor_in_reset     (sensor_in_reset),
    .sensor_result_valid (sensor_result_valid),
    .sensor_temperature  (sensor_result_temperature),
    .sensor_droop        (sensor_result_droop)
  );

  // SENSOR
  fsync_sensor_if u_sensor_if (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sensor_rst_n       (sensor_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .req_start          (sensor_start_request),
    .req_mode           (sensor_mode_request),
    .busy               (sensor_busy),
    .in_reset           (sensor_in_reset),
    .result_valid       (sensor_result_valid),
    .result_temperature (sensor_result_temperature),
    .result_droop       (sensor_result_droop),
    .sensor_clk         (sensor_clk),
    .sensor_start       (sensor_start),
    .sensor_mode        (sensor_mode),
    .sensor_temperature (sensor_temperature),
    .sensor_droop       (sensor_droop),
    .sensor_valid       (sensor_valid)
  );

  thermal_droop_sensor u_sensor (
    .clk         (sensor_clk),
    .start       (sensor_start),
    .mode        (sensor_mode),
    .temperature (sensor_temperature),
    .droop       (sensor_droop),
    .valid       (sensor_valid)
  );

endmodule
