module fsync_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fsync_tb_pkg::*;

  // SIZES AND BOUNDS
  localparam int PHASES = fsync_pkg::PHASES;
  localparam int SPACING = 256 / PHASES;
  localparam int SLOT0_COUNT = 256 - (PHASES - 1) * SPACING;
  // The last verdict of any slot ends the search: slot 0 for PHASES = 3, the last slot for PHASES = 4.
  localparam int SEARCH_ROWS = (511 * SLOT0_COUNT > (PHASES - 1) * SPACING + 511 * SPACING)
                               ? 511 * SLOT0_COUNT : (PHASES - 1) * SPACING + 511 * SPACING;
  localparam int RESTART_ROWS = 16;          // a search that does not confirm restarts at n_end + 16
  localparam int SEARCH_CYCLES_MAX = 44032;
  localparam int CONFIRM_CYCLES_MAX = 2048;
  localparam real THROUGHPUT_MIN_GBPS = 288.0;
  localparam int VERDICT_CYCLES = 10;
  localparam int EVENT_CYCLES = 8;
  localparam int READ_CYCLES = 8;
  localparam int PIPELINE_SLACK = 240;
  localparam int LOSS_EVENT_CYCLES = 64;
  // The search-end event enters the queue 12 edges after the edge that takes row n_end, the lock event at the first
  // edge that samples tx_lock high and the loss event at the first that samples it low.
  localparam int SEARCH_END_ENTRY = 12;
  // On an error-free stream at full rate tx_lock is first sampled high 838 edges after the edge that takes the last
  // row of B(c), and low 11 edges after the edge that takes row 254 of the low pair. Only the aim of the queue tests
  // rests on these.
  localparam int LOCK_AFTER_BLOCK_C = 838;
  localparam int LOSS_AFTER_ROW = 11;
  // Start to result: up to one sensor_clk period to reach the sensor, the model's six periods of conversion,
  // one period back, and the register and polling delays.
  localparam int SENSOR_CYCLES = 96;
  localparam int MAX_ERRORS_SHOWN = 30;

  // REGISTER MAP
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h001;
  localparam int ADDR_STATUS = 'h002;
  localparam int ADDR_THRESHOLD = 'h003;
  localparam int ADDR_MARGIN = 'h004;
  localparam int ADDR_CONFIRM_LIMIT = 'h005;
  localparam int ADDR_LOSS_THRESHOLD = 'h006;
  localparam int ADDR_LOSS_COUNT = 'h007;
  localparam int ADDR_SENSOR_CONTROL = 'h008;
  localparam int ADDR_SENSOR_RESULT = 'h009;
  localparam int ADDR_SCORE = 'h100;
  localparam logic [31:0] ID_VALUE = 32'h4653_0001;

  // EVENT CODES
  localparam int EVENT_SEARCH_END = 1;
  localparam int EVENT_LOCK = 2;
  localparam int EVENT_CONFIRM_FAILED = 3;
  localparam int EVENT_LOSS = 4;
  localparam int EVENT_SENSOR = 5;
  localparam int EVENT_CONFIRM_OUTCOME = 6;   // lock or failure, settled when the event arrives

  // STREAM KINDS
  localparam int STREAM_CODE = 0;
  localparam int STREAM_RANDOM = 1;
  localparam int STREAM_ZEROS = 2;
  localparam int STREAM_ONES = 3;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sensor_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  row_t        rx_data = '0;
  logic        rx_valid = 1'b0;
  wire  [255:0] tx_data;
  wire         tx_valid;
  wire         tx_block_start;
  wire         tx_lock;
  logic [31:0] cfg_in_data = 32'd0;
  logic        cfg_in_valid = 1'b0;
  wire         cfg_in_ready;
  wire  [31:0] cfg_out_data;
  wire         cfg_out_valid;
  logic        cfg_out_ready = 1'b1;

  fsync_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sensor_rst_n   (sensor_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_block_start (tx_block_start),
    .tx_lock        (tx_lock),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready)
  );

  // RUN CONTROL
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.88888;
  int    cycle = 0;                       // rising edges so far
  int    watchdog_cycles = 100000;
  int    error_count = 0;
  bit    run_over = 1'b0;
  string current_test = "workload";       // test of the run now running
  int    test_start_cycle = 0;            // cycle count before its first reset edge
  int    test_start_errors = 0;
  int    gaps_passes = 2;                 // +passes=1 runs the gaps test once
  int    earlier_phase = -1;              // true phase of the test before in the run, -1 for none

  // RANDOM STREAMS
  process engine_process;
  string  engine_start_state;             // before the first draw

  // Clock edges are placed on the absolute grid so the mean period stays exact at 1 ps resolution.
  initial begin
    longint half_count;
    half_count = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      half_count++;
      #((half_count * period_ns / 2.0) - $realtime);
      clk = ~clk;
    end
  end

  // EVENTS
  typedef struct {
    int          code;
    logic [31:0] data;
    int          earliest;
    int          latest;
    int          busy_base;
    int          origin_edge;
    int          enter_edge;                 // edge at which it enters the queue, -1 until known
    bit          formed;
  } expected_event_t;

  expected_event_t expected_events [$];
  int event_count [6];

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // RESET STATE
  int  core_reset_left = 0;               // further edges with rst_n low
  int  sensor_reset_left = 0;
  int  reset_first_edge = 1;              // first edge of the latest rst_n pulse
  int  reset_release_edge = -1;           // first edge with rst_n high after it
  int  sensor_reset_first_edge = 1;

  // STREAM STATE
  int      stream_kind = STREAM_CODE;
  int      pending_phase = -1;            // phase applied at the next row taken
  int      switch_row = -1;
  int      switch_kind = STREAM_CODE;
  int      switch_phase = 0;
  int      code_index = 0;                // block index of the next code row
  planes_t code_previous = '0;
  planes_t code_current = '0;
  int      generated_index = -1;          // block index of the row being driven, -1 for no code
  real     error_rate = 0.0;
  int      error_skip = 0;
  row_t    error_mask [int];              // directed errors by row number
  real     gap_rate = 0.0;
  int      gap_left = 0;
  bit      rx_hold = 1'b0;                // the test holds rows back
  bit      restart_hold = 1'b0;           // rows wait for an expected restart
  int      release_countdown = 0;
  int      release_draws = 0;             // countdowns asked for by the monitor, drawn by the engine
  bit      release_starts_search = 1'b0;
  int      hold_after_row = -1;

  // ROW OF THE CYCLE
  bit   drawn_row = 1'b0;                 // the engine drew a row for the row model
  bit   drawn_taken = 1'b0;               // rst_n is high, so the design takes it
  row_t drawn_data = '0;                  // random words of a code or random row
  row_t drawn_flips = '0;                 // random errors
  int   drawn_edge = 0;

  // ROW RECORD
  int   rows_in = 0;                      // number of the next row taken
  row_t ring [1024];
  int   edge_row [16];
  int   true_phase = -1;

  // REGISTER COPIES
  int reg_threshold = 16;
  int reg_margin = 8;
  int reg_confirm_limit = 64;
  int reg_loss_threshold = 8;
  int reg_loss_count = 4;

  // STATUS MODEL
  int status_state = 0;
  int status_phase = 0;
  int status_best = 0;
  int search_entries [$];                 // T of every search that STATUS bits 31:24 count or will count
  int last_search_entry = -1;             // T of the last search end
  int status_version = 0;
  bit status_phase_known = 1'b1;
  bit control_busy = 1'b0;

  // SEARCH MODEL
  bit      search_start_pending = 1'b0;
  int      search_next_row = -1;          // row of a scheduled restart
  bit      search_active = 1'b0;
  int      search_first_row = 0;
  int      search_first_edge = 0;
  int      search_end_row = 0;
  int      slot_base [4];
  int      slot_count [4];
  planes_t slot_planes [4];
  int      slot_score [4];
  int      candidate_score [256];
  int      candidate_search [256];        // number of the search that last scored the candidate
  int      search_number = 0;
  int      completion_order [256];
  int      completions = 0;
  int      last_best = -1;
  int      last_best_score = -1;
  int      last_runner_score = -1;
  int      last_outcome = -1;
  int      searches_modelled = 0;
  int      outcome_history [$];
  int      finished_number = 0;           // number of the last search the model finished

  // SCORE TABLE MODEL
  int table_new [256];
  int table_old [256];
  bit table_new_known [256];
  bit table_old_known [256];
  int table_write_edge [256];
  int table_new_seen_edge [256];

  // CONFIRMATION MODEL
  bit confirm_active = 1'b0;
  int confirm_phase = 0;
  int confirm_first_row = 0;
  int confirm_failures = -1;
  int confirm_b_edge = 0;
  bit hold_after_confirm = 1'b0;
  int confirmations = 0;

  // LOCKED MODEL
  bit      locked_start_pending = 1'b0;
  bit      locked_active = 1'b0;
  int      lock_phase = 0;
  int      lock_rows = 0;
  int      locked_first_row = 0;
  planes_t locked_planes [2];
  int      locked_score = 0;
  int      low_run = 0;
  int      pair_count = 0;
  int      loss_row = -1;

  // LOCK OUTPUT CHECK
  logic lock_level = 1'b0;
  bit   lock_window_open = 1'b0;
  logic lock_window_target = 1'b1;
  int   lock_window_earliest = 0;
  int   lock_window_latest = 0;
  int   lock_fall_edge = -1;
  int   lock_rises = 0;
  int   lock_rises_before = 0;                // lock rises when the last search ended
  int   lock_events_before = 0;
  int   search_end_header_edge = -1;
  int   confirm_cycles = -1;
  int   last_search_cycles = -1;

  // THROUGHPUT
  bit  throughput_on = 1'b0;
  int  throughput_rows = 0;
  real throughput_start_ns = 0.0;
  real throughput_last_ns = 0.0;

  // CONFIGURATION DRIVER
  typedef struct {
    logic [31:0] header;
    bit          has_data;
    logic [31:0] data;
    int          ticket;
    int          at_edge;                    // edge for the last beat, -1 for the first chance
  } request_t;

  localparam int TICKETS = 1 << 16;
  request_t    request_queue [$];
  request_t    driver_request;
  int          driver_phase = 0;          // 0 idle, 1 header, 2 data
  bit          cfg_in_took = 1'b0;
  real         cfg_gap_rate = 0.0;
  real         cfg_ready_rate = 1.0;
  bit          cfg_ready_hold = 1'b0;     // cfg_out_ready low unless a test takes a beat
  int          ticket_count = 0;
  byte         ticket_state [TICKETS];    // 0 queued, 1 taken, 2 answered, 3 dropped
  logic [31:0] ticket_data [TICKETS];
  int          ticket_take_edge [TICKETS];
  int          ticket_data_edge [TICKETS];
  int          ticket_ready_base [TICKETS];
  int          ticket_event_base [TICKETS];
  int          ticket_status_base [TICKETS];
  int          ticket_address [TICKETS];
  bit          ticket_write [TICKETS];
  logic [31:0] ticket_write_data [TICKETS];
  logic [31:0] ticket_expected [TICKETS];  // response data where the mask is set
  logic [31:0] ticket_expected_mask [TICKETS];
  int          ticket_wait_edge [TICKETS]; // edge from which the response waits
  int          response_queue [$];
  int          request_open_edge = -1;     // P of the request whose response is not yet taken
  int          request_close_edge = -1;    // D + 1 of the last response
  bit          ready_was_high = 1'b0;

  // CONFIGURATION MONITOR
  bit          out_offered = 1'b0;
  int          out_offer_edge = 0;
  bit          out_in_packet = 1'b0;
  bit          out_is_event = 1'b0;
  logic [31:0] out_header = 32'd0;
  int          out_header_edge = 0;
  int          out_ticket = -1;
  int          last_data_edge = -1;       // D of the last packet
  int          out_previous_data_edge = -1;
  int          busy_total = 0;
  int          ready_low_total = 0;
  int          event_busy_total = 0;
  int          reads_timed = 0;
  int          score_reads_near = 0;      // SCORE reads taken near their entry's update

  // SENSOR EXPECTATIONS
  int sensor_results_seen = 0;
  int sensor_start_edge = 0;              // edge of the data beat of the last start
  int sensor_latency_max = 0;

  // SENSOR INTERFACE MODEL
  localparam int SENSOR_CLOCK_FIRST = 9;           // first sensor_clk edge after E
  localparam int SENSOR_START_TO_RESULT = 67;      // A to R
  localparam int SENSOR_CORE_RESET = 64;           // the interface leaves reset at E + 64
  localparam int BUSY_UNKNOWN = 2;
  bit          sensor_enable = 1'b0;               // SENSOR_CONTROL bit 8
  int          sensor_mode = 0;
  logic [31:0] sensor_result = 32'd0;              // SENSOR_RESULT after the edge
  int          control_write_edge = -1;            // P + 1 of a SENSOR_CONTROL write
  bit          control_write_enable = 1'b0;
  int          control_write_mode = 0;
  int          result_clear_edge = -1;
  int          judge_edge = -1;                    // P + 2 of a start passed on
  int          judge_ticket = -1;
  int          judge_mode = 0;
  int          refusal_edge = -1;                  // P + 5 of a start passed on
  int          refusal_ticket = -1;
  int          finish_edge = -1;                   // W - 1 of a SENSOR_CONTROL write response
  int          finish_ticket = -1;
  bit          conversion_live = 1'b0;
  int          conversion_start = 0;               // P
  int          conversion_result_edge = 0;         // R
  logic [17:0] conversion_value = 18'd0;           // droop and temperature
  int          conversion_mode = 0;
  int          cut_edge = -1;                      // a reset drops the conversion here
  int          cut_busy_until = -1;
  bit          reset_ring [16];                    // interface in reset after the edge
  int          busy_ring [16];                     // 0, 1 or BUSY_UNKNOWN after the edge
  bit          sensor_event_now = 1'b0;
  logic [31:0] sensor_event_value = 32'd0;
  int          sensor_events_seen = 0;

  // EVENT QUEUE MODEL
  localparam int QUEUE_ENTRIES = 4;
  typedef struct {
    int          code;
    logic [31:0] data;
    int          enter_edge;
  } queued_event_t;
  typedef struct {
    int edge_number;
    int code;
    bit entered;
  } queue_record_t;
  bit            exact_port = 1'b0;                // every packet on cfg_out is predicted
  queued_event_t events_waiting [$];               // entered, packet not started
  queued_event_t sensor_expected [$];              // sensor events that entered
  queue_record_t queue_log [$];
  int            queue_used = 0;                   // entries held, the packet in progress included
  int            queue_free_edge = -1;             // D of the event packet whose entry goes free
  int            packet_kind = 0;                  // 0 none, 1 response, 2 event
  int            packet_start = 0;                 // C
  int            packet_data_edge = -1;            // D
  bit            packet_header_taken = 1'b0;
  logic [31:0]   packet_header = 32'd0;
  queued_event_t packet_event;
  int            response_wait_edge = -1;
  int            response_wait_ticket = -1;
  bit            status_lost = 1'b0;               // STATUS bit 2 after the edge
  int            status_clear_edge = -1;
  int            lock_event_edge = -1;
  int            loss_event_edge = -1;

  // INITIAL STATE
  initial begin
    for (int i = 0; i < 16; i++) begin
      edge_row[i] = -1;
    end
    for (int i = 0; i < 1024; i++) begin
      ring[i] = '0;
    end
    for (int c = 0; c < 256; c++) begin
      table_new[c] = 0;
      table_old[c] = 0;
      table_new_known[c] = 1'b0;
      table_old_known[c] = 1'b0;
      table_write_edge[c] = -1000000;
      table_new_seen_edge[c] = -1;
      candidate_score[c] = 0;
      candidate_search[c] = -1;
      completion_order[c] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      slot_base[s] = 0;
      slot_count[s] = 0;
      slot_planes[s] = '0;
      slot_score[s] = 0;
    end
    locked_planes[0] = '0;
    locked_planes[1] = '0;
    for (int i = 0; i < 6; i++) begin
      event_count[i] = 0;
    end
    driver_request = '{header: 32'd0, has_data: 1'b0, data: 32'd0, ticket: -1, at_edge: -1};
  end

  // Closing checks of a test, at the end of the run or before the next test of the run
  function automatic void close_test();
    if (expected_events.size() != 0) begin
      fail($sformatf("test %s ended with %0d expected events missing, first code %0d", current_test,
                     expected_events.size(), expected_events[0].code));
    end
    $display("SUMMARY test %s cycles %0d errors %0d searches %0d locks %0d timed reads %0d score reads near updates %0d",
             current_test, cycle - test_start_cycle, error_count - test_start_errors, searches_modelled, lock_rises,
             reads_timed, score_reads_near);
  endfunction

  function automatic void end_run();
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    close_test();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // RANDOM HELPERS
  function automatic real uniform();
    return (real'($urandom) + 1.0) / 4294967296.0;
  endfunction

  function automatic row_t random_row();
    row_t row;
    for (int w = 0; w < 8; w++) begin
      row[32 * w +: 32] = $urandom;
    end
    return row;
  endfunction

  function automatic int geometric_skip(input real rate);
    real draw;
    draw = $ln(uniform()) / $ln(1.0 - rate);
    if (draw > 1.0e9) begin
      return 1000000000;
    end
    return 1 + int'($floor(draw));
  endfunction

  // PLANE HELPERS
  function automatic syn_t plane_column(input planes_t planes, input int r);
    syn_t sum;
    for (int j = 0; j < 19; j++) begin
      sum[j] = planes[j][r];
    end
    return sum;
  endfunction

  // CODE SELF TEST
  // The bench's own encoder and decoder are checked against the direct sums before any traffic.
  function automatic void code_self_test();
    planes_t previous;
    row_t block_previous [256];
    row_t row;
    syn_t syndrome;
    decode_t result;
    int positions [3];
    previous = '0;
    for (int k = 0; k < 256; k++) begin
      block_previous[k] = random_row();
      for (int j = 0; j < 19; j++) begin
        if (h_col[k][j]) begin
          previous[j] = previous[j] ^ block_previous[k];
        end
      end
    end
    for (int r = 0; r < 256; r += 17) begin
      syn_t column_part;
      column_part = '0;
      for (int k = 0; k < 256; k++) begin
        if (block_previous[k][r]) begin
          column_part = column_part ^ h_col[k];
        end
      end
      check(column_part == plane_column(previous, r), "bench self test: column planes disagree with direct sum");
      row = encode_row(random_row(), column_part);
      check(row_syndrome(row) == row_syndrome_slow(row), "bench self test: byte tables disagree with direct sum");
      check((row_syndrome_slow(row) ^ column_part) == '0, "bench self test: encoded row has a nonzero syndrome");
      // Decoder on one, two and three errors of this codeword
      for (int count = 1; count <= 3; count++) begin
        syndrome = '0;
        for (int e = 0; e < count; e++) begin
          bit fresh;
          fresh = 1'b0;
          while (!fresh) begin
            positions[e] = $urandom_range(0, 511);
            fresh = 1'b1;
            for (int f = 0; f < e; f++) begin
              if (positions[f] == positions[e]) begin
                fresh = 1'b0;
              end
            end
          end
          if (positions[e] < 256) begin
            syndrome = syndrome ^ h_col[positions[e]];
          end else begin
            syndrome = syndrome ^ h_row[positions[e] - 256];
          end
        end
        result = decode(syndrome);
        if (count == 3) begin
          check(!result.ok, "bench self test: three errors decoded");
        end else if (count == 1) begin
          check(result.ok && result.count == 1 && int'(result.first) == positions[0],
                $sformatf("bench self test: single error at %0d decoded wrongly", positions[0]));
        end else begin
          int low;
          int high;
          low = (positions[0] < positions[1]) ? positions[0] : positions[1];
          high = (positions[0] < positions[1]) ? positions[1] : positions[0];
          check(result.ok && result.count == 2 && int'(result.first) == low && int'(result.second) == high,
                $sformatf("bench self test: errors at %0d and %0d decoded wrongly", low, high));
        end
      end
    end
  endfunction

  // The reference model's generated tables must agree with the bench's own.
  logic [18:0] case_h_col [256];
  logic [18:0] case_h_row [256];
  logic [18:0] case_check_bits [19];

  task automatic tables_cross_check();
    $readmemh("tests/cases/h_col.hex", case_h_col);
    $readmemh("tests/cases/h_row.hex", case_h_row);
    $readmemh("tests/cases/check_bits.hex", case_check_bits);
    for (int k = 0; k < 256; k++) begin
      check(case_h_col[k] === h_col[k], $sformatf("h_col(%0d) of the case file %h differs from %h", k, case_h_col[k],
                                                  h_col[k]));
      check(case_h_row[k] === h_row[k], $sformatf("h_row(%0d) of the case file %h differs from %h", k, case_h_row[k],
                                                  h_row[k]));
    end
    // Line i of the file gives check bit 237 + i as the parity of the masked target syndrome.
    for (int i = 0; i < 19; i++) begin
      logic [18:0] line;
      for (int j = 0; j < 19; j++) begin
        line[j] = solve_column[j][i];
      end
      check(case_check_bits[i] === line, $sformatf("check bit %0d of the case file %h differs from %h", i,
                                                   case_check_bits[i], line));
    end
  endtask

  // CYCLE ENGINE
  // Inputs change at the falling edge. The engine makes every random draw of the cycle and drives the ports, then the
  // row model encodes the row and takes it. Tests wait on engine_done, so they act between the row model and the
  // next edge.
  // The engine keeps its process handle for the random stream of a later test of the run, so Verilator builds it as a
  // coroutine, and the sign-off's bench build compiles a long coroutine without optimization. The row model and the
  // monitor draw nothing and hold no handle, so they stay plain functions and the runs take a third of the time.
  event rows_drawn;
  event engine_done;

  always @(negedge clk) begin
    if (engine_process == null) begin
      engine_process = process::self();
      engine_start_state = engine_process.get_randstate();
    end
    if (!run_over) begin
      drive_cycle();
    end
    ->rows_drawn;
  end

  always @(rows_drawn) begin
    if (!run_over) begin
      take_drawn_row();
    end
    ->engine_done;
  end

  task automatic step(input int count = 1);
    repeat (count) begin
      @(engine_done);
      if (error_count > MAX_ERRORS_SHOWN) begin
        $display("ERROR cycle %0d: too many failures, run stopped", cycle);
        end_run();
      end
    end
  endtask

  function automatic void drive_cycle();
    int next_edge;
    next_edge = cycle + 1;

    // Row release countdowns, in the order in which the monitor asked for them
    while (release_draws > 0) begin
      release_countdown = $urandom_range(2, 5);
      release_draws--;
    end

    // Resets
    if (core_reset_left > 0) begin
      if (rst_n) begin
        reset_begin(next_edge);
      end
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      if (!rst_n) begin
        reset_release_edge = next_edge;
        search_start_pending = 1'b1;
      end
      rst_n = 1'b1;
    end
    if (sensor_reset_left > 0) begin
      if (sensor_rst_n) begin
        sensor_reset_first_edge = next_edge;
      end
      sensor_rst_n = 1'b0;
      sensor_reset_left--;
    end else begin
      sensor_rst_n = 1'b1;
    end

    drive_rows(next_edge);
    drive_cfg();
    if (cfg_ready_hold) begin
      cfg_out_ready = 1'b0;
    end else begin
      cfg_out_ready = (cfg_ready_rate >= 1.0) ? 1'b1 : (uniform() < cfg_ready_rate);
    end
  endfunction

  function automatic void reset_begin(input int edge_number);
    reset_first_edge = edge_number;
    reset_release_edge = -1;

    // Configuration traffic is dropped
    if (driver_phase != 0) begin
      ticket_state[driver_request.ticket] = 3;
    end
    driver_phase = 0;
    cfg_in_took = 1'b0;
    foreach (request_queue[i]) begin
      ticket_state[request_queue[i].ticket] = 3;
    end
    request_queue.delete();
    foreach (response_queue[i]) begin
      ticket_state[response_queue[i]] = 3;
    end
    response_queue.delete();
    out_in_packet = 1'b0;
    out_offered = 1'b0;
    expected_events.delete();
    last_data_edge = -1;
    request_open_edge = -1;
    request_close_edge = -1;
    ready_was_high = 1'b0;

    // Event queue and STATUS bit 2
    events_waiting.delete();
    sensor_expected.delete();
    queue_used = 0;
    queue_free_edge = -1;
    packet_kind = 0;
    response_wait_edge = -1;
    status_lost = 1'b0;
    status_clear_edge = -1;

    // Models restart
    search_start_pending = 1'b0;
    search_next_row = -1;
    switch_row = -1;
    search_active = 1'b0;
    confirm_active = 1'b0;
    locked_active = 1'b0;
    locked_start_pending = 1'b0;
    restart_hold = 1'b0;
    release_countdown = 0;
    hold_after_row = -1;
    rows_in = 0;
    error_mask.delete();

    // The score table has no reset, so an entry keeps its score unless its write may meet the reset
    for (int c = 0; c < 256; c++) begin
      if (table_write_edge[c] + VERDICT_CYCLES + 22 > edge_number) begin
        table_new_known[c] = 1'b0;
      end
      table_old_known[c] = 1'b0;
      table_new_seen_edge[c] = -1;
    end

    // Registers and status
    reg_threshold = 16;
    reg_margin = 8;
    reg_confirm_limit = 64;
    reg_loss_threshold = 8;
    reg_loss_count = 4;
    status_state = 0;
    status_phase = 0;
    status_phase_known = 1'b1;
    status_best = 0;
    search_entries.delete();
    status_version++;
    control_busy = 1'b0;

    // Lock output falls
    lock_level = 1'b0;
    lock_window_open = 1'b0;
    throughput_on = 1'b0;
  endfunction

  task automatic pulse_resets(input int core_cycles, input int sensor_cycles);
    core_reset_left = core_cycles;
    sensor_reset_left = sensor_cycles;
  endtask

  // ROW SOURCE
  // The engine draws the data words, and the row model encodes them.
  function automatic row_t next_stream_row(input row_t data);
    row_t row;
    generated_index = -1;
    case (stream_kind)
      STREAM_CODE: begin
        if (code_index == 0) begin
          code_previous = code_current;
          code_current = '0;
        end
        row = encode_row(data, plane_column(code_previous, code_index));
        for (int j = 0; j < 19; j++) begin
          if (h_col[code_index][j]) begin
            code_current[j] = code_current[j] ^ row;
          end
        end
        generated_index = code_index;
        code_index = (code_index + 1) % 256;
      end
      STREAM_RANDOM: row = data;
      STREAM_ZEROS: row = '0;
      default: row = '1;
    endcase
    return row;
  endfunction

  // A fresh stream starts at the next row taken, which gets index (n - phase) mod 256.
  function automatic void start_code_stream(input int phase);
    pending_phase = phase;
  endfunction

  function automatic int choose_phase(input int avoid = -1);
    int phase;
    phase = $urandom_range(0, 255);
    while (phase == avoid) begin
      phase = $urandom_range(0, 255);
    end
    return phase;
  endfunction

  // The stream changes kind, or starts afresh at a phase, at a given row.
  function automatic void schedule_stream(input int row, input int kind, input int phase = 0);
    switch_row = row;
    switch_kind = kind;
    switch_phase = phase;
  endfunction

  // Random rows after zero rows up to the end of the first candidate of the last slot. The first search scores its
  // first candidate of each slot (SCORE 0, SPACING, ...) 255 and every other close to 0, unlike the table that random
  // rows leave, and it ends with outcome 2.
  function automatic void start_marked_stream();
    stream_kind = STREAM_ZEROS;
    schedule_stream((PHASES - 1) * SPACING + 511, STREAM_RANDOM);
  endfunction

  function automatic void drive_rows(input int next_edge);
    bit valid;

    if (release_countdown > 0) begin
      release_countdown--;
      if (release_countdown == 0) begin
        restart_hold = 1'b0;
        if (release_starts_search) begin
          search_start_pending = 1'b1;
        end
      end
    end

    valid = !rx_hold && !restart_hold;
    if (valid && gap_rate > 0.0) begin
      if (gap_left > 0) begin
        gap_left--;
        valid = 1'b0;
      end else if (uniform() < gap_rate) begin
        gap_left = $urandom_range(0, 6);
        valid = 1'b0;
      end
    end

    edge_row[next_edge % 16] = -1;
    if (!valid) begin
      rx_valid = 1'b0;
      rx_data = {rx_data[254:0], rx_data[255]} ^ {8{32'h9e37_79b9}};
      return;
    end

    if (rst_n && switch_row == rows_in) begin
      if (switch_kind == STREAM_CODE) begin
        pending_phase = switch_phase;
      end else begin
        stream_kind = switch_kind;
      end
      switch_row = -1;
    end
    if (rst_n && pending_phase >= 0) begin
      stream_kind = STREAM_CODE;
      code_index = mod256(rows_in - pending_phase);
      code_previous = '0;
      code_current = '0;
      pending_phase = -1;
    end
    drawn_data = '0;
    if (stream_kind == STREAM_CODE || stream_kind == STREAM_RANDOM) begin
      drawn_data = random_row();
    end
    drawn_row = 1'b1;
    drawn_edge = next_edge;
    drawn_flips = '0;
    rx_valid = 1'b1;
    drawn_taken = rst_n;
    if (!rst_n) begin
      return;
    end

    if (error_rate > 0.0) begin
      while (error_skip < 256) begin
        drawn_flips[error_skip] = 1'b1;
        error_skip += geometric_skip(error_rate);
      end
      error_skip -= 256;
    end
  endfunction

  // ROW MODEL
  function automatic void take_drawn_row();
    row_t row;
    int n;
    if (!drawn_row) begin
      return;
    end
    drawn_row = 1'b0;
    row = next_stream_row(drawn_data);
    if (!drawn_taken) begin
      rx_data = row;
      return;
    end

    n = rows_in;
    row = row ^ drawn_flips;
    if (error_mask.exists(n)) begin
      row = row ^ error_mask[n];
      error_mask.delete(n);
    end
    rx_data = row;
    if (generated_index >= 0) begin
      true_phase = mod256(n - generated_index);
    end else begin
      true_phase = -1;
    end
    take_row(n, row, drawn_edge);
  endfunction

  function automatic void take_row(input int n, input row_t row, input int edge_number);
    syn_t syndrome;
    ring[n % 1024] = row;
    edge_row[edge_number % 16] = n;
    rows_in = n + 1;

    if (search_start_pending || n == search_next_row) begin
      start_search(n, edge_number);
    end
    if (locked_start_pending) begin
      int first;
      first = lock_rows + 16;
      locked_first_row = first + mod256(lock_phase - first);
      locked_start_pending = 1'b0;
      locked_active = 1'b1;
      low_run = 0;
      pair_count = 0;
    end
    if (search_active || locked_active) begin
      syndrome = row_syndrome(row);
    end
    if (search_active) begin
      search_row(n, row, syndrome, edge_number);
    end
    if (confirm_active) begin
      confirm_row(n, edge_number);
    end
    if (locked_active) begin
      locked_row(n, row, syndrome, edge_number);
    end
    if (n == hold_after_row) begin
      restart_hold = 1'b1;
      hold_after_row = -1;
    end
  endfunction

  // SEARCH MODEL
  function automatic void start_search(input int n, input int edge_number);
    search_start_pending = 1'b0;
    search_next_row = -1;
    search_active = 1'b1;
    search_first_row = n;
    search_first_edge = edge_number;
    search_end_row = n + SEARCH_ROWS - 1;
    search_number++;
    for (int s = 0; s < PHASES; s++) begin
      slot_base[s] = n + s * SPACING;
      slot_count[s] = (s == 0) ? SLOT0_COUNT : SPACING;
      slot_score[s] = 0;
    end
    completions = 0;
  endfunction

  function automatic void search_row(input int n, input row_t row, input syn_t syndrome, input int edge_number);
    for (int s = 0; s < PHASES; s++) begin
      int offset;
      int turn;
      int position;
      offset = n - slot_base[s];
      if (offset < 0) begin
        continue;
      end
      turn = offset / 511;
      if (turn >= slot_count[s]) begin
        continue;
      end
      position = offset % 511;
      if (position < 256) begin
        if (position == 0) begin
          slot_planes[s] = '0;
          slot_score[s] = 0;
        end
        for (int j = 0; j < 19; j++) begin
          if (h_col[position][j]) begin
            slot_planes[s][j] = slot_planes[s][j] ^ row;
          end
        end
      end else begin
        if (syndrome == plane_column(slot_planes[s], position - 256)) begin
          slot_score[s]++;
        end
        if (position == 510) begin
          complete_candidate(mod256(slot_base[s] - turn), slot_score[s], edge_number);
        end
      end
    end
    if (n == search_end_row) begin
      finish_search(edge_number);
    end
  endfunction

  function automatic void complete_candidate(input int candidate, input int score, input int edge_number);
    candidate_score[candidate] = score;
    candidate_search[candidate] = search_number;
    completion_order[completions] = candidate;
    completions++;
    table_old[candidate] = table_new[candidate];
    table_old_known[candidate] = table_new_known[candidate];
    table_new[candidate] = score;
    table_new_known[candidate] = 1'b1;
    table_write_edge[candidate] = edge_number;
    table_new_seen_edge[candidate] = -1;
  endfunction

  function automatic void finish_search(input int edge_number);
    expected_event_t expected;
    int best;
    int best_score;
    int runner;
    int outcome;
    search_active = 1'b0;
    searches_modelled++;
    if (completions != 256) begin
      fail($sformatf("bench: search model completed %0d candidates", completions));
      return;
    end
    best = completion_order[0];
    best_score = candidate_score[best];
    for (int i = 1; i < completions; i++) begin
      if (candidate_score[completion_order[i]] > best_score) begin
        best = completion_order[i];
        best_score = candidate_score[best];
      end
    end
    runner = 0;
    for (int i = 0; i < completions; i++) begin
      if (completion_order[i] != best && candidate_score[completion_order[i]] > runner) begin
        runner = candidate_score[completion_order[i]];
      end
    end
    if (best_score < reg_threshold) begin
      outcome = 1;
    end else if (best_score - runner < reg_margin) begin
      outcome = 2;
    end else begin
      outcome = 0;
    end
    last_best = best;
    last_best_score = best_score;
    last_runner_score = runner;
    last_outcome = outcome;
    outcome_history.push_back(outcome);
    finished_number = search_number;

    expected.code = EVENT_SEARCH_END;
    expected.data = {6'd0, 2'(outcome), 8'(runner), 8'(best_score), 8'(best)};
    expected.earliest = edge_number + 1;
    expected.latest = edge_number + VERDICT_CYCLES + EVENT_CYCLES;
    expected.busy_base = busy_total;
    expected.origin_edge = search_first_edge;
    expected.enter_edge = edge_number + SEARCH_END_ENTRY;
    expected.formed = 1'b0;
    expected_events.push_back(expected);
    search_entries.push_back(edge_number + SEARCH_END_ENTRY);
    last_search_entry = edge_number + SEARCH_END_ENTRY;

    if (outcome == 0) begin
      int first;
      first = search_end_row + 16;
      confirm_active = 1'b1;
      confirm_phase = best;
      confirm_first_row = first + mod256(best - first);
      confirm_failures = -1;
    end else begin
      search_next_row = search_end_row + RESTART_ROWS;
    end
  endfunction

  // CONFIRMATION MODEL
  function automatic int confirm_reference(input int first_row);
    planes_t block_a;
    planes_t block_b;
    syn_t r_syndrome [256];
    syn_t c_syndrome [256];
    decode_t result;
    int failures;
    block_a = '0;
    block_b = '0;
    for (int k = 0; k < 256; k++) begin
      for (int j = 0; j < 19; j++) begin
        if (h_col[k][j]) begin
          block_a[j] = block_a[j] ^ ring[(first_row + k) % 1024];
        end
      end
    end
    for (int r = 0; r < 256; r++) begin
      row_t row_b;
      row_b = ring[(first_row + 256 + r) % 1024];
      r_syndrome[r] = plane_column(block_a, r) ^ row_syndrome(row_b);
      for (int j = 0; j < 19; j++) begin
        if (h_col[r][j]) begin
          block_b[j] = block_b[j] ^ row_b;
        end
      end
    end
    for (int c = 0; c < 256; c++) begin
      c_syndrome[c] = plane_column(block_b, c) ^ row_syndrome(ring[(first_row + 512 + c) % 1024]);
    end

    failures = 0;
    for (int iteration = 0; iteration < 2; iteration++) begin
      for (int r = 0; r < 256; r++) begin
        if (r_syndrome[r] != '0) begin
          result = decode(r_syndrome[r]);
          if (!result.ok) begin
            failures += iteration;
          end else begin
            r_syndrome[r] = '0;
            if (result.count >= 1 && result.first >= 256) begin
              c_syndrome[result.first - 256] ^= h_col[r];
            end
            if (result.count == 2 && result.second >= 256) begin
              c_syndrome[result.second - 256] ^= h_col[r];
            end
          end
        end
      end
      for (int c = 0; c < 256; c++) begin
        if (c_syndrome[c] != '0) begin
          result = decode(c_syndrome[c]);
          if (!result.ok) begin
            failures += iteration;
          end else begin
            c_syndrome[c] = '0;
            if (result.count >= 1 && result.first < 256) begin
              r_syndrome[result.first[7:0]] ^= h_row[c];
            end
            if (result.count == 2 && result.second < 256) begin
              r_syndrome[result.second[7:0]] ^= h_row[c];
            end
          end
        end
      end
    end
    return failures;
  endfunction

  function automatic void confirm_row(input int n, input int edge_number);
    expected_event_t expected;
    int earliest;
    int latest;
    if (n == confirm_first_row + 511) begin
      confirm_b_edge = edge_number;
    end
    if (n != confirm_first_row + 767) begin
      return;
    end
    confirm_active = 1'b0;
    confirmations++;
    confirm_failures = confirm_reference(confirm_first_row);

    // Four passes follow B(b) and three follow B(c)
    earliest = confirm_b_edge + 1024;
    if (edge_number + 513 > earliest) begin
      earliest = edge_number + 513;
    end
    latest = confirm_b_edge + 1024;
    if (edge_number + 768 > latest) begin
      latest = edge_number + 768;
    end
    latest += PIPELINE_SLACK;

    expected.code = EVENT_CONFIRM_OUTCOME;
    expected.data = 32'd0;
    expected.earliest = earliest;
    expected.latest = latest;
    expected.busy_base = busy_total;
    expected.origin_edge = edge_number;
    expected.enter_edge = -1;
    expected.formed = 1'b0;
    expected_events.push_back(expected);

    lock_window_open = 1'b1;
    lock_window_target = 1'b1;
    lock_window_earliest = earliest;
    lock_window_latest = latest;
    if (hold_after_confirm || confirm_failures > reg_confirm_limit) begin
      restart_hold = 1'b1;
    end
  endfunction

  // LOCKED MODEL
  function automatic void locked_row(input int n, input row_t row, input syn_t syndrome, input int edge_number);
    int offset;
    int block;
    int index;
    int current;
    if (n < locked_first_row) begin
      return;
    end
    offset = n - locked_first_row;
    block = offset / 256;
    index = offset % 256;
    current = block % 2;
    if (index == 0) begin
      locked_planes[current] = '0;
      locked_score = 0;
    end
    if (block >= 1 && index <= 254) begin
      if (syndrome == plane_column(locked_planes[1 - current], index)) begin
        locked_score++;
      end
    end
    for (int j = 0; j < 19; j++) begin
      if (h_col[index][j]) begin
        locked_planes[current][j] = locked_planes[current][j] ^ row;
      end
    end
    if (block >= 1 && index == 254) begin
      pair_count++;
      if (locked_score < reg_loss_threshold) begin
        low_run++;
      end else begin
        low_run = 0;
      end
      if (low_run >= ((reg_loss_count == 0) ? 1 : reg_loss_count)) begin
        expected_event_t expected;
        expected.code = EVENT_LOSS;
        expected.data = {24'd0, 8'(lock_phase)};
        expected.earliest = edge_number + 1;
        expected.latest = edge_number + LOSS_EVENT_CYCLES;
        expected.busy_base = busy_total;
        expected.origin_edge = edge_number;
        expected.enter_edge = -1;
        expected.formed = 1'b0;
        expected_events.push_back(expected);
        lock_window_open = 1'b1;
        lock_window_target = 1'b0;
        lock_window_earliest = edge_number + 1;
        lock_window_latest = edge_number + LOSS_EVENT_CYCLES;
        locked_active = 1'b0;
        loss_row = n;
        hold_after_row = n + 1;
      end
    end
  endfunction

  // CONFIGURATION DRIVER
  function automatic int new_ticket(input int address, input bit write, input logic [31:0] value);
    int ticket;
    ticket = ticket_count;
    ticket_count++;
    if (ticket_count >= TICKETS) begin
      fail("bench: ticket space exhausted");
      ticket_count = 0;
    end
    ticket_state[ticket] = 0;
    ticket_data[ticket] = 32'd0;
    ticket_take_edge[ticket] = -1;
    ticket_data_edge[ticket] = -1;
    ticket_address[ticket] = address;
    ticket_write[ticket] = write;
    ticket_write_data[ticket] = value;
    return ticket;
  endfunction

  function automatic int request_read(input int address, input logic [1:0] opcode = 2'b01,
                                      input logic [13:0] ignored = 14'd0, input int at_edge = -1);
    request_t request;
    request.ticket = new_ticket(address, 1'b0, 32'd0);
    request.header = {opcode, ignored, 16'(address)};
    request.has_data = 1'b0;
    request.data = 32'd0;
    request.at_edge = at_edge;
    request_queue.push_back(request);
    return request.ticket;
  endfunction

  function automatic int request_write(input int address, input logic [31:0] value,
                                       input logic [13:0] ignored = 14'd0, input int at_edge = -1);
    request_t request;
    request.ticket = new_ticket(address, 1'b1, value);
    request.header = {2'b10, ignored, 16'(address)};
    request.has_data = 1'b1;
    request.data = value;
    request.at_edge = at_edge;
    request_queue.push_back(request);
    return request.ticket;
  endfunction

  function automatic void drive_cfg();
    if (!rst_n) begin
      cfg_in_valid = 1'b0;
      return;
    end
    if (cfg_in_took) begin
      cfg_in_took = 1'b0;
      if (driver_phase == 1 && driver_request.has_data) begin
        driver_phase = 2;
      end else begin
        driver_phase = 0;
      end
      cfg_in_valid = 1'b0;
    end
    if (driver_phase == 0 && request_queue.size() > 0) begin
      driver_request = request_queue.pop_front();
      driver_phase = 1;
    end
    if (driver_phase == 0) begin
      cfg_in_valid = 1'b0;
      cfg_in_data = {cfg_in_data[30:0], cfg_in_data[31]} ^ 32'h5a5a_c3c3;
      return;
    end
    // A placed request holds its last beat back until the cycle before its edge
    if (driver_request.at_edge >= 0 && (driver_phase == 2 || !driver_request.has_data)) begin
      if (cycle + 1 < driver_request.at_edge) begin
        cfg_in_valid = 1'b0;
        cfg_in_data = ~cfg_in_data;
        return;
      end
      if (cycle + 1 == driver_request.at_edge && cfg_in_ready !== 1'b1) begin
        fail($sformatf("bench: cfg_in_ready is low at edge %0d, where a request beat was placed",
                       driver_request.at_edge));
      end
    end

    // Gaps go only before a beat is offered, never into one
    if (!cfg_in_valid && cfg_gap_rate > 0.0 && uniform() < cfg_gap_rate) begin
      cfg_in_data = ~cfg_in_data;
      return;
    end
    cfg_in_valid = 1'b1;
    cfg_in_data = (driver_phase == 1) ? driver_request.header : driver_request.data;
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!run_over) begin
      monitor_edge();
    end
  end

  function automatic void monitor_edge();
    if (cycle - test_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", current_test, watchdog_cycles));
      end_run();
      return;
    end

    sensor_model_edge();
    if (!rst_n) begin
      if (cycle > reset_first_edge && cfg_in_ready !== 1'b0) begin
        fail("cfg_in_ready is not low during reset");
      end
      if (cfg_in_valid && cfg_in_ready) begin
        fail("bench: request offered at an edge with rst_n low");
      end
      if (cycle > reset_first_edge && cfg_out_valid !== 1'b0) begin
        fail("cfg_out_valid is not low during reset");
      end
      out_offered = 1'b0;
    end else begin
      // cfg_in_ready is registered, so a request held from the release edge is taken at the edge after it.
      if (cycle == reset_release_edge + 1 && cfg_in_ready !== 1'b1) begin
        fail("cfg_in_ready is not high at the edge after the first edge with rst_n high");
      end
      monitor_ready();
      queue_model_edge();
      monitor_cfg_in();
      monitor_cfg_out();
      port_model_start();
    end
    monitor_tx();
    monitor_lock();
    monitor_missing_events();
  endfunction

  function automatic void monitor_cfg_in();
    if ($isunknown(cfg_in_ready)) begin
      fail("cfg_in_ready is unknown");
      return;
    end
    if (!(cfg_in_valid && cfg_in_ready)) begin
      return;
    end
    cfg_in_took = 1'b1;
    if (driver_phase == 2) begin
      ticket_data_edge[driver_request.ticket] = cycle;
    end
    if (driver_phase == 1) begin
      int ticket;
      ticket = driver_request.ticket;
      ticket_state[ticket] = 1;
      ticket_take_edge[ticket] = cycle;
      ticket_ready_base[ticket] = ready_low_total;
      ticket_event_base[ticket] = event_busy_total;
      ticket_status_base[ticket] = (status_settled() && !control_busy) ? status_version : -1;
      response_queue.push_back(ticket);
    end
    if (driver_phase == 2 || (driver_phase == 1 && !driver_request.has_data)) begin
      request_taken(driver_request.ticket, cycle);
    end
  endfunction

  function automatic void monitor_cfg_out();
    bit event_beat;
    if ($isunknown(cfg_out_valid)) begin
      fail("cfg_out_valid is unknown");
      return;
    end
    event_beat = out_in_packet ? out_is_event : (cfg_out_valid && cfg_out_data[31:30] == 2'b11);
    port_model_check();

    // Busy accounting for the event and read bounds
    if (!cfg_out_ready) begin
      ready_low_total++;
    end
    if (!cfg_out_ready || response_queue.size() > 0 || (out_in_packet && !out_is_event)) begin
      busy_total++;
    end
    if ((cfg_out_valid && event_beat) || (out_in_packet && out_is_event)) begin
      event_busy_total++;
    end

    if (!cfg_out_valid) begin
      return;
    end
    if (!out_offered) begin
      out_offered = 1'b1;
      out_offer_edge = cycle;
    end
    if (!cfg_out_ready) begin
      return;
    end
    out_offered = 1'b0;
    // A score entry that no search has written since reset holds no defined value.
    if ($isunknown(cfg_out_data) && !(out_in_packet && unwritten_score(out_is_event ? -1 : out_ticket))) begin
      if (out_in_packet && !out_is_event && out_ticket >= 0) begin
        fail($sformatf("cfg_out_data is unknown in the response for address %h: %h", ticket_address[out_ticket],
                       cfg_out_data));
      end else begin
        fail($sformatf("cfg_out_data is unknown in a beat: %h", cfg_out_data));
      end
    end
    if (!out_in_packet) begin
      take_out_header(cfg_out_data, out_offer_edge);
    end else begin
      out_in_packet = 1'b0;
      last_data_edge = cycle;
      if (out_is_event) begin
        handle_event(int'(out_header[27:24]), cfg_out_data, out_header_edge);
      end else if (out_ticket >= 0) begin
        handle_response(out_ticket, cfg_out_data);
      end
    end
  endfunction

  function automatic bit unwritten_score(input int ticket);
    int address;
    if (ticket < 0) begin
      return 1'b0;
    end
    address = ticket_address[ticket] - ADDR_SCORE;
    if (address < 0 || address >= 256) begin
      return 1'b0;
    end
    return !table_new_known[address]
           || (!table_old_known[address] && ticket_take_edge[ticket] < table_write_edge[address] + VERDICT_CYCLES + 22);
  endfunction

  function automatic void take_out_header(input logic [31:0] header, input int offer_edge);
    out_in_packet = 1'b1;
    out_previous_data_edge = last_data_edge;
    out_header = header;
    out_header_edge = offer_edge;
    out_ticket = -1;
    if (header[31:30] == 2'b11) begin
      out_is_event = 1'b1;
      if (header[29:28] != 2'b00 || header[23:0] != 24'd0) begin
        fail($sformatf("event header has nonzero reserved bits: %h", header));
      end
      return;
    end
    out_is_event = 1'b0;
    if (response_queue.size() == 0) begin
      fail($sformatf("response header %h with no request outstanding", header));
      return;
    end
    out_ticket = response_queue.pop_front();
    if (header[31:30] != (ticket_write[out_ticket] ? 2'b10 : 2'b01)) begin
      fail($sformatf("response header %h has the wrong type for a %s of %h", header,
                     ticket_write[out_ticket] ? "write" : "read", ticket_address[out_ticket]));
    end
    if (header[29:16] != 14'd0) begin
      fail($sformatf("response header %h has nonzero bits 29:16", header));
    end
    if (header[15:0] != 16'(ticket_address[out_ticket])) begin
      fail($sformatf("response header %h carries address %h, expected %h", header, header[15:0],
                     16'(ticket_address[out_ticket])));
    end
    if (!ticket_write[out_ticket] && ready_low_total == ticket_ready_base[out_ticket]) begin
      int allowed;
      allowed = READ_CYCLES + (event_busy_total - ticket_event_base[out_ticket]);
      reads_timed++;
      if (offer_edge - ticket_take_edge[out_ticket] > allowed) begin
        fail($sformatf("read response of %h left %0d cycles after the request, bound %0d",
                       ticket_address[out_ticket], offer_edge - ticket_take_edge[out_ticket], allowed));
      end
    end
  endfunction

  // SENSOR INTERFACE MODEL
  function automatic bit sensor_in_reset(input int edge_number);
    if (!rst_n || !sensor_rst_n) begin
      return 1'b1;
    end
    return reset_release_edge >= 0 && edge_number < reset_release_edge + SENSOR_CORE_RESET;
  endfunction

  // A conversion dropped by a reset leaves bit 1 open while the reset lasts
  function automatic int busy_now(input int edge_number);
    if (conversion_live && edge_number >= conversion_start + 3 && edge_number <= conversion_result_edge - 3) begin
      return 1;
    end
    if (cut_edge >= 0 && edge_number >= cut_edge && edge_number <= cut_busy_until && sensor_in_reset(edge_number)) begin
      return BUSY_UNKNOWN;
    end
    return 0;
  endfunction

  // Edge R at which SENSOR_RESULT takes the result of a start whose data beat is taken at P
  function automatic int result_edge_for(input int data_edge);
    int first;
    int arrival;
    first = reset_release_edge + SENSOR_CLOCK_FIRST;
    arrival = first;
    if (data_edge + 4 > first) begin
      arrival = first + ((data_edge + 4 - first + 7) / 8) * 8;
    end
    return arrival + SENSOR_START_TO_RESULT;
  endfunction

  function automatic void cut_conversion(input int edge_number);
    if (conversion_live) begin
      cut_edge = edge_number;
      cut_busy_until = conversion_result_edge - 3;
    end
    conversion_live = 1'b0;
  endfunction

  function automatic void sensor_model_edge();
    sensor_event_now = 1'b0;

    // rst_n
    if (!rst_n) begin
      if (cycle == reset_first_edge) begin
        cut_conversion(cycle);
        sensor_enable = 1'b0;
        sensor_mode = 0;
        sensor_result = 32'd0;
        control_write_edge = -1;
        result_clear_edge = -1;
        judge_edge = -1;
        refusal_edge = -1;
        finish_edge = -1;
      end
      reset_ring[cycle % 16] = 1'b1;
      busy_ring[cycle % 16] = busy_now(cycle);
      return;
    end

    // Result, its event and the read that clears bit 31
    if (!sensor_rst_n && cycle == sensor_reset_first_edge && conversion_live
        && conversion_result_edge >= cycle + 2) begin
      cut_conversion(cycle);
    end
    if (conversion_live && conversion_result_edge == cycle) begin
      conversion_live = 1'b0;
      // At P + 1 of a read the replaced result was returned, so it is not lost
      sensor_result = {1'b1, sensor_result[31] && result_clear_edge != cycle, 12'd0, conversion_value};
      if (sensor_enable) begin
        sensor_event_now = 1'b1;
        sensor_event_value = {14'd0, conversion_value};
      end
    end else if (result_clear_edge == cycle) begin
      sensor_result[31:30] = 2'b00;
    end
    if (result_clear_edge == cycle) begin
      result_clear_edge = -1;
    end
    if (!sensor_rst_n && cycle == sensor_reset_first_edge + 2) begin
      sensor_result = 32'd0;
    end

    // Register write
    if (control_write_edge == cycle) begin
      sensor_enable = control_write_enable;
      sensor_mode = control_write_mode;
      control_write_edge = -1;
    end

    // Start passed on
    if (judge_edge == cycle) begin
      judge_edge = -1;
      if (sensor_in_reset(cycle)) begin
        ticket_expected[judge_ticket][31] = 1'b1;
        ticket_expected_mask[judge_ticket][31] = 1'b1;
        refusal_edge = -1;
      end else begin
        conversion_live = 1'b1;
        conversion_start = cycle - 2;
        conversion_result_edge = result_edge_for(cycle - 2);
        conversion_mode = judge_mode;
      end
    end

    // The sensor latches its codes 19 edges before R
    if (conversion_live && cycle == conversion_result_edge - 19) begin
      conversion_value = {thermal_droop_sensor_pkg::droop_code,
                          10'(thermal_droop_sensor_pkg::temperature_code + 10'(conversion_mode))};
    end
    if (refusal_edge == cycle) begin
      refusal_edge = -1;
      if (busy_now(cycle) != BUSY_UNKNOWN) begin
        ticket_expected[refusal_ticket][31] = (busy_now(cycle) == 0);
        ticket_expected_mask[refusal_ticket][31] = 1'b1;
      end
    end
    reset_ring[cycle % 16] = sensor_in_reset(cycle);
    busy_ring[cycle % 16] = busy_now(cycle);
    if (finish_edge == cycle) begin
      finish_edge = -1;
      finish_control_response(finish_ticket, cycle);
    end
  endfunction

  // Bits 1 and 2 of a SENSOR_CONTROL write response whose response waits from W = edge + 1, where the state after
  // W - 2 and after W - 1 agree.
  function automatic void finish_control_response(input int ticket, input int edge_number);
    int busy_before;
    int busy_after;
    busy_before = busy_ring[(edge_number + 15) % 16];
    busy_after = busy_ring[edge_number % 16];
    if (busy_before == busy_after && busy_after != BUSY_UNKNOWN) begin
      ticket_expected[ticket][1] = (busy_after == 1);
      ticket_expected_mask[ticket][1] = 1'b1;
    end
    if (reset_ring[(edge_number + 15) % 16] == reset_ring[edge_number % 16]) begin
      ticket_expected[ticket][2] = reset_ring[edge_number % 16];
      ticket_expected_mask[ticket][2] = 1'b1;
    end
  endfunction

  // Expectations of a request whose last beat is taken at P
  function automatic void request_taken(input int ticket, input int p);
    int address;
    int busy_before;
    logic [31:0] value;
    address = ticket_address[ticket];
    value = ticket_write_data[ticket];
    busy_before = busy_ring[(p + 15) % 16];
    ticket_expected[ticket] = 32'd0;
    ticket_expected_mask[ticket] = 32'd0;
    ticket_wait_edge[ticket] = p + 1;
    request_open_edge = p;
    request_close_edge = -1;
    if (address == ADDR_SENSOR_CONTROL && !ticket_write[ticket]) begin
      ticket_expected[ticket] = {23'd0, sensor_enable, 4'(sensor_mode), 1'b0, reset_ring[(p + 15) % 16],
                                 busy_before == 1, 1'b0};
      ticket_expected_mask[ticket] = (busy_before == BUSY_UNKNOWN) ? 32'hffff_fffd : 32'hffff_ffff;
    end else if (address == ADDR_SENSOR_CONTROL) begin
      control_write_edge = p + 1;
      control_write_enable = value[8];
      control_write_mode = int'(value[7:4]);
      ticket_expected[ticket] = {23'd0, value[8], value[7:4], 4'd0};
      ticket_expected_mask[ticket] = 32'h7fff_fff9;
      if (value[0] && busy_before == 1) begin
        ticket_expected[ticket][31] = 1'b1;
        ticket_expected_mask[ticket][31] = 1'b1;
        finish_control_response(ticket, p);
      end else if (value[0]) begin
        ticket_wait_edge[ticket] = (busy_before == 0) ? p + 7 : -1;
        judge_edge = p + 2;
        judge_ticket = ticket;
        judge_mode = int'(value[7:4]);
        refusal_edge = p + 5;
        refusal_ticket = ticket;
        finish_edge = p + 6;
        finish_ticket = ticket;
      end else begin
        ticket_expected_mask[ticket][31] = 1'b1;
        finish_control_response(ticket, p);
      end
    end else if (address == ADDR_SENSOR_RESULT) begin
      // A write returns bits 31 and 30 as a read would and clears neither
      ticket_expected[ticket] = sensor_result;
      ticket_expected_mask[ticket] = 32'hffff_ffff;
      if (!ticket_write[ticket]) begin
        result_clear_edge = p + 1;
      end
    end else if (address == ADDR_STATUS) begin
      // A write returns what a read with the same P would, and leaves bit 2 set
      ticket_expected[ticket] = {8'(search_count_at(p)), 21'd0, status_lost, 2'd0};
      ticket_expected_mask[ticket] = 32'hff00_00fc;
      if (!ticket_write[ticket]) begin
        status_clear_edge = p + 1;
      end
    end else if (address == ADDR_CONTROL && ticket_write[ticket]) begin
      if (value[1]) begin
        clear_search_count(p);
      end
      if (value[0]) begin
        abandon_search(p);
      end
    end
    if (exact_port) begin
      if (ticket_wait_edge[ticket] < 0) begin
        fail("bench: a start is passed on while the busy state is open, so its response cannot be placed");
      end
      response_wait_edge = ticket_wait_edge[ticket];
      response_wait_ticket = ticket;
    end
  endfunction

  // SEARCH COUNT MODEL
  // A search counts from T - 1, the edge before its search-end event enters the queue
  function automatic int search_count_at(input int p);
    int count;
    count = 0;
    foreach (search_entries[i]) begin
      if (search_entries[i] - 1 <= p) begin
        count++;
      end
    end
    return count % 256;
  endfunction

  // A clear at P + 1 of the write also drops the searches with T up to P + 3
  function automatic void clear_search_count(input int p);
    for (int i = search_entries.size() - 1; i >= 0; i--) begin
      if (search_entries[i] <= p + 3) begin
        search_entries.delete(i);
      end
    end
  endfunction

  // The restart reaches the search at P + 2 of the write, so a search end with T at P + 4 or later is not formed
  function automatic void abandon_search(input int p);
    for (int i = search_entries.size() - 1; i >= 0; i--) begin
      if (search_entries[i] >= p + 4) begin
        search_entries.delete(i);
      end
    end
    for (int i = expected_events.size() - 1; i >= 0; i--) begin
      if (expected_events[i].code == EVENT_SEARCH_END && !expected_events[i].formed
          && expected_events[i].enter_edge >= p + 4) begin
        expected_events.delete(i);
      end
    end
  endfunction

  // EVENT QUEUE MODEL
  // Lock-control event formed for the edge, the search end placed by its row and lock and loss by tx_lock
  function automatic int lock_control_event(output int index);
    int wanted;
    index = -1;
    foreach (expected_events[i]) begin
      if (index < 0 && !expected_events[i].formed && expected_events[i].code == EVENT_SEARCH_END
          && expected_events[i].enter_edge == cycle) begin
        index = i;
      end
    end
    if (index < 0 && cycle > reset_first_edge + 8 && !$isunknown(tx_lock) && tx_lock !== lock_level) begin
      wanted = tx_lock ? EVENT_CONFIRM_OUTCOME : EVENT_LOSS;
      foreach (expected_events[i]) begin
        if (index < 0 && !expected_events[i].formed && expected_events[i].code == wanted) begin
          index = i;
        end
      end
    end
    if (index < 0) begin
      return 0;
    end
    expected_events[index].formed = 1'b1;
    expected_events[index].enter_edge = cycle;
    case (expected_events[index].code)
      EVENT_SEARCH_END: begin
        return EVENT_SEARCH_END;
      end
      EVENT_LOSS: begin
        loss_event_edge = cycle;
        return EVENT_LOSS;
      end
      default: begin
        lock_event_edge = cycle;
        return EVENT_LOCK;
      end
    endcase
  endfunction

  function automatic void enter_event(input int code, input logic [31:0] data, input int index);
    queued_event_t entry;
    queue_record_t record;
    entry.code = code;
    entry.data = data;
    entry.enter_edge = cycle;
    record.edge_number = cycle;
    record.code = code;
    record.entered = !exact_port || queue_used < QUEUE_ENTRIES;
    queue_log.push_back(record);
    if (exact_port && (code == EVENT_LOCK || code == EVENT_LOSS)) begin
      release_rows(code == EVENT_LOSS);
    end
    if (exact_port && index >= 0) begin
      apply_event(code, (code == EVENT_LOCK) ? {6'd0, 10'(confirm_failures), 8'd0, 8'(confirm_phase)}
                                             : expected_events[index].data, -1, expected_events[index].origin_edge);
    end
    if (!record.entered) begin
      status_lost = 1'b1;
      if (index >= 0) begin
        expected_events.delete(index);
      end
      return;
    end
    if (code == EVENT_SENSOR) begin
      sensor_expected.push_back(entry);
    end
    if (exact_port) begin
      queue_used++;
      events_waiting.push_back(entry);
    end
  endfunction

  // Entries freed at D are free from D + 1, a read clears STATUS bit 2 at P + 1, and a drop at that edge sets it
  // again. The lock-control event enters ahead of the sensor event.
  function automatic void queue_model_edge();
    int code;
    int index;
    if (queue_free_edge >= 0 && queue_free_edge < cycle) begin
      queue_used--;
      queue_free_edge = -1;
    end
    if (status_clear_edge == cycle) begin
      status_lost = 1'b0;
      status_clear_edge = -1;
    end
    code = lock_control_event(index);
    if (code != 0) begin
      enter_event(code, 32'd0, index);
    end
    if (sensor_event_now) begin
      enter_event(EVENT_SENSOR, sensor_event_value, -1);
    end
  endfunction

  function automatic bit queue_entered(input int edge_number, input int code);
    foreach (queue_log[i]) begin
      if (queue_log[i].edge_number == edge_number && queue_log[i].code == code) begin
        return queue_log[i].entered;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit queue_formed(input int edge_number, input int code);
    foreach (queue_log[i]) begin
      if (queue_log[i].edge_number == edge_number && queue_log[i].code == code) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // PORT MODEL
  // A packet is in progress from its start C up to and including D + 1. At an edge C with no packet in progress the
  // response goes first if it waited before C, else the oldest event that entered before C. The header is offered
  // from C, so a port sample first sees it at C + 1. A beat not yet taken may be withdrawn in between.
  function automatic void port_model_check();
    bit offering;
    if (!exact_port) begin
      return;
    end
    offering = packet_kind != 0 && !packet_header_taken && packet_data_edge < 0;
    if (offering) begin
      if ((cycle == packet_start + 1 && cfg_out_valid !== 1'b1)
          || (cfg_out_valid === 1'b1 && cfg_out_data !== packet_header)) begin
        fail($sformatf("cfg_out shows valid %b data %h, expected the header %h offered from edge %0d", cfg_out_valid,
                       cfg_out_data, packet_header, packet_start));
      end
      if ($isunknown(cfg_out_valid)) begin
        fail("cfg_out_valid is unknown");
      end
    end else if (packet_kind == 0 || packet_data_edge >= 0) begin
      if (cfg_out_valid !== 1'b0) begin
        fail($sformatf("cfg_out_valid is high with data %h where no packet starts", cfg_out_data));
      end
    end
    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1 && packet_kind != 0 && packet_data_edge < 0) begin
      if (!packet_header_taken) begin
        packet_header_taken = 1'b1;
      end else begin
        packet_data_edge = cycle;
        if (packet_kind == 2) begin
          queue_free_edge = cycle;
          if (packet_event.code == EVENT_SENSOR && cfg_out_data !== packet_event.data) begin
            fail($sformatf("sensor event data %h, expected %h", cfg_out_data, packet_event.data));
          end
        end
      end
    end
  endfunction

  function automatic void port_model_start();
    if (!exact_port) begin
      return;
    end
    if (packet_kind != 0) begin
      if (packet_data_edge < 0 || cycle <= packet_data_edge + 1) begin
        return;
      end
      packet_kind = 0;
    end
    if (response_wait_edge >= 0 && response_wait_edge < cycle) begin
      packet_kind = 1;
      packet_header = {ticket_write[response_wait_ticket] ? 2'b10 : 2'b01, 14'd0,
                       16'(ticket_address[response_wait_ticket])};
      response_wait_edge = -1;
    end else if (events_waiting.size() > 0 && events_waiting[0].enter_edge < cycle) begin
      packet_event = events_waiting.pop_front();
      packet_kind = 2;
      packet_header = {2'b11, 2'b00, 4'(packet_event.code), 24'd0};
    end else begin
      return;
    end
    packet_start = cycle;
    packet_data_edge = -1;
    packet_header_taken = 1'b0;
  endfunction

  function automatic void monitor_ready();
    if (cfg_in_ready === 1'b1 && ready_was_high) begin
      fail("cfg_in_ready is high in two cycles in a row");
    end
    if (cfg_in_ready === 1'b1 && request_open_edge >= 0 && cycle > request_open_edge) begin
      fail($sformatf("cfg_in_ready is high while the request taken at edge %0d has no response", request_open_edge));
    end
    if (cfg_in_ready === 1'b1 && request_close_edge >= 0 && cycle <= request_close_edge) begin
      fail($sformatf("cfg_in_ready is high at edge %0d, before the edge after the last response data beat",
                     cycle));
    end
    ready_was_high = (cfg_in_ready === 1'b1);
  endfunction

  // RESPONSE CHECKS
  function automatic bit status_quiet(input int ticket);
    return ticket_status_base[ticket] == status_version && status_settled() && !control_busy;
  endfunction

  // STATUS follows the lock control's decisions. With exact port timing an event's status is applied at the edge it
  // enters the queue, so only events not yet formed leave STATUS open.
  function automatic bit status_settled();
    if (!exact_port) begin
      return expected_events.size() == 0;
    end
    foreach (expected_events[i]) begin
      if (!expected_events[i].formed) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Bits 31:24 are checked against the search count model with every response
  function automatic logic [31:0] status_expected();
    return {8'd0, 8'(status_best), 8'(status_phase), 6'd0, 2'(status_state)};
  endfunction

  function automatic void check_status(input int ticket, input logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    if (!status_quiet(ticket)) begin
      return;
    end
    expected = status_expected();
    mask = status_phase_known ? 32'h00ff_fffb : 32'h00ff_00fb;
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS reads %h, expected %h (mask %h)", value, expected, mask));
    end
  endfunction

  function automatic void check_score(input int ticket, input int candidate, input logic [31:0] value);
    int take;
    int write_edge;
    int score;
    if (!table_new_known[candidate]) begin
      return;
    end
    take = ticket_take_edge[ticket];
    write_edge = table_write_edge[candidate];
    score = int'(value[7:0]);
    if (take >= write_edge + VERDICT_CYCLES + 22) begin
      if (score != table_new[candidate]) begin
        fail($sformatf("SCORE %0d reads %0d, expected %0d (written near edge %0d, read at %0d)", candidate, score,
                       table_new[candidate], write_edge, take));
      end
    end else if (take <= write_edge - READ_CYCLES - 4) begin
      if (table_old_known[candidate] && score != table_old[candidate]) begin
        fail($sformatf("SCORE %0d reads %0d before its update, expected %0d", candidate, score,
                       table_old[candidate]));
      end
    end else begin
      score_reads_near++;
      if (score == table_new[candidate]) begin
        if (table_new_seen_edge[candidate] < 0) begin
          table_new_seen_edge[candidate] = take;
        end
      end else if (table_old_known[candidate] && score == table_old[candidate]) begin
        if (table_new_seen_edge[candidate] >= 0 && take > table_new_seen_edge[candidate]) begin
          fail($sformatf("SCORE %0d went back to its old value %0d after reading the new %0d", candidate, score,
                         table_new[candidate]));
        end
      end else if (table_old_known[candidate]) begin
        fail($sformatf("SCORE %0d reads %0d near its update, expected %0d or %0d", candidate, score,
                       table_old[candidate], table_new[candidate]));
      end
    end
  endfunction

  function automatic logic [31:0] rw_mask(input int address);
    return (address == ADDR_CONFIRM_LIMIT) ? 32'h0000_03ff : 32'h0000_00ff;
  endfunction

  function automatic int rw_value(input int address);
    case (address)
      ADDR_THRESHOLD: return reg_threshold;
      ADDR_MARGIN: return reg_margin;
      ADDR_CONFIRM_LIMIT: return reg_confirm_limit;
      ADDR_LOSS_THRESHOLD: return reg_loss_threshold;
      default: return reg_loss_count;
    endcase
  endfunction

  function automatic void set_rw_value(input int address, input int value);
    case (address)
      ADDR_THRESHOLD: reg_threshold = value;
      ADDR_MARGIN: reg_margin = value;
      ADDR_CONFIRM_LIMIT: reg_confirm_limit = value;
      ADDR_LOSS_THRESHOLD: reg_loss_threshold = value;
      default: reg_loss_count = value;
    endcase
  endfunction

  // Bits that the register table lists. CONTROL reads back 0 and unused addresses read 0.
  function automatic logic [31:0] listed_bits(input int address, input bit write);
    if (address >= ADDR_SCORE && address < ADDR_SCORE + 256) begin
      return 32'h0000_00ff;
    end
    case (address)
      ADDR_ID: return 32'hffff_ffff;
      ADDR_STATUS: return 32'hffff_ff07;
      ADDR_THRESHOLD, ADDR_MARGIN, ADDR_LOSS_THRESHOLD, ADDR_LOSS_COUNT: return 32'h0000_00ff;
      ADDR_CONFIRM_LIMIT: return 32'h0000_03ff;
      ADDR_SENSOR_CONTROL: return write ? 32'h8000_01f6 : 32'h0000_01f6;
      ADDR_SENSOR_RESULT: return 32'hc003_ffff;
      default: return 32'd0;
    endcase
  endfunction

  function automatic void handle_response(input int ticket, input logic [31:0] value);
    int address;
    logic [31:0] expected;
    bit exact;
    ticket_data[ticket] = value;
    ticket_state[ticket] = 2;
    address = ticket_address[ticket];
    exact = 1'b1;
    expected = 32'd0;
    if ((value & ~listed_bits(address, ticket_write[ticket])) !== 32'd0) begin
      fail($sformatf("%s response of address %h is %h, with bits set that the register table does not list",
                     ticket_write[ticket] ? "write" : "read", address, value));
    end

    if (address >= ADDR_THRESHOLD && address <= ADDR_LOSS_COUNT) begin
      if (ticket_write[ticket]) begin
        set_rw_value(address, int'(ticket_write_data[ticket] & rw_mask(address)));
      end
      expected = 32'(rw_value(address));
    end else if (address == ADDR_ID) begin
      expected = ID_VALUE;
    end else if (address == ADDR_CONTROL) begin
      expected = 32'd0;
    end else if (address == ADDR_STATUS) begin
      exact = 1'b0;
      check_status(ticket, value);
    end else if (address == ADDR_SENSOR_CONTROL) begin
      exact = 1'b0;
    end else if (address == ADDR_SENSOR_RESULT) begin
      exact = 1'b0;
      if (value[30] && !value[31]) begin
        fail($sformatf("SENSOR_RESULT %h shows bit 30 without bit 31", value));
      end
    end else if (address >= ADDR_SCORE && address < ADDR_SCORE + 256) begin
      exact = 1'b0;
      check_score(ticket, address - ADDR_SCORE, value);
    end
    if (exact && value !== expected) begin
      fail($sformatf("%s of address %h returned %h, expected %h", ticket_write[ticket] ? "write" : "read", address,
                     value, expected));
    end
    if ((value & ticket_expected_mask[ticket]) !== (ticket_expected[ticket] & ticket_expected_mask[ticket])) begin
      fail($sformatf("%s of address %h taken at edge %0d returned %h, expected %h under mask %h",
                     ticket_write[ticket] ? "write" : "read", address,
                     ticket_write[ticket] ? ticket_data_edge[ticket] : ticket_take_edge[ticket], value,
                     ticket_expected[ticket] & ticket_expected_mask[ticket], ticket_expected_mask[ticket]));
    end
    request_open_edge = -1;
    request_close_edge = cycle + 1;
  endfunction

  // EVENT CHECKS
  function automatic void release_rows(input bit restart);
    if (!restart_hold) begin
      return;
    end
    release_draws++;
    release_starts_search = restart;
  endfunction

  function automatic void handle_event(input int code, input logic [31:0] value, input int header_edge);
    expected_event_t expected;
    int expected_code;
    logic [31:0] expected_data;
    int latest;
    if (code >= 1 && code <= 5) begin
      event_count[code]++;
    end
    if (code == EVENT_SENSOR) begin
      handle_sensor_event(value, header_edge);
      return;
    end
    if (expected_events.size() == 0) begin
      fail($sformatf("unexpected event code %0d data %h", code, value));
      return;
    end
    expected = expected_events.pop_front();
    expected_code = expected.code;
    expected_data = expected.data;
    if (expected.code == EVENT_CONFIRM_OUTCOME) begin
      expected_code = (confirm_failures <= reg_confirm_limit) ? EVENT_LOCK : EVENT_CONFIRM_FAILED;
      expected_data = {6'd0, 10'(confirm_failures), 8'd0, 8'(confirm_phase)};
    end
    if (code != expected_code || value !== expected_data) begin
      fail($sformatf("event code %0d data %h, expected code %0d data %h", code, value, expected_code, expected_data));
    end
    if (header_edge < expected.earliest) begin
      fail($sformatf("event code %0d offered at edge %0d, before the earliest edge %0d", code, header_edge,
                     expected.earliest));
    end
    latest = expected.latest + (busy_total - expected.busy_base) + 2;
    if (header_edge > latest) begin
      fail($sformatf("event code %0d offered at edge %0d, after the latest edge %0d", code, header_edge, latest));
    end
    if (!exact_port && expected.enter_edge >= 0 && quiet_since(expected.enter_edge)
        && header_edge != expected.enter_edge + 2) begin
      fail($sformatf("event code %0d entered at edge %0d on a quiet port, header first seen at edge %0d, expected %0d",
                     code, expected.enter_edge, header_edge, expected.enter_edge + 2));
    end
    if (!exact_port) begin
      apply_event(expected_code, expected_data, header_edge, expected.origin_edge);
    end
  endfunction

  // A packet that waited or was in progress when the event entered keeps the port busy beyond the next edge, so the
  // port was quiet when the packet before the event ended before the entry.
  function automatic bit quiet_since(input int enter_edge);
    return out_previous_data_edge < enter_edge;
  endfunction

  function automatic void handle_sensor_event(input logic [31:0] value, input int header_edge);
    queued_event_t expected;
    sensor_events_seen++;
    if (sensor_expected.size() == 0) begin
      fail($sformatf("unexpected sensor event with data %h", value));
      return;
    end
    expected = sensor_expected.pop_front();
    if (value !== expected.data) begin
      fail($sformatf("sensor event data %h, expected %h from the result at edge %0d", value, expected.data,
                     expected.enter_edge));
    end
    if (header_edge < expected.enter_edge + 2) begin
      fail($sformatf("sensor event of edge %0d offered at edge %0d", expected.enter_edge, header_edge));
    end
  endfunction

  // Status side of a lock-control event, sent or dropped
  function automatic void apply_event(input int expected_code, input logic [31:0] expected_data, input int header_edge,
                                      input int origin_edge);
    status_version++;

    case (expected_code)
      EVENT_SEARCH_END: begin
        status_best = int'(expected_data[15:8]);
        search_end_header_edge = header_edge;
        last_search_cycles = header_edge - origin_edge;
        lock_rises_before = lock_rises;
        lock_events_before = event_count[EVENT_LOCK];
        if (expected_data[25:24] == 2'd0) begin
          status_state = 1;
          status_phase = int'(expected_data[7:0]);
          status_phase_known = 1'b1;
        end else begin
          status_state = 0;
          status_phase_known = 1'b0;
        end
      end
      EVENT_LOCK: begin
        status_state = 2;
        if (!exact_port) begin
          release_rows(1'b0);
        end
      end
      EVENT_CONFIRM_FAILED: begin
        status_state = 0;
        status_phase_known = 1'b0;
        if (lock_window_open && lock_window_target) begin
          lock_window_open = 1'b0;
        end
        if (exact_port) begin
          fail("bench: a failed confirmation has no port anchor, so the exact port model cannot place it");
        end
        release_rows(1'b1);
      end
      default: begin
        status_state = 0;
        status_phase_known = 1'b0;
        if (!exact_port) begin
          release_rows(1'b1);
        end
      end
    endcase
  endfunction

  function automatic void monitor_missing_events();
    int latest;
    if (expected_events.size() == 0) begin
      return;
    end
    latest = expected_events[0].latest + (busy_total - expected_events[0].busy_base) + 200;
    if (cycle > latest) begin
      fail($sformatf("expected event code %0d (data %h) did not arrive by edge %0d", expected_events[0].code,
                     expected_events[0].data, latest));
      void'(expected_events.pop_front());
    end
  endfunction

  // ROW OUTPUT CHECKS
  function automatic void monitor_tx();
    int n;
    bit expect_valid;
    bit expect_start;
    if (cycle <= reset_first_edge + 8 || reset_release_edge < 0) begin
      return;
    end
    n = edge_row[(cycle - 8) % 16];
    expect_valid = (n >= 512);
    if (tx_valid !== expect_valid) begin
      fail($sformatf("tx_valid is %b, expected %b (input row %0d eight cycles ago)", tx_valid, expect_valid, n));
      return;
    end
    if (expect_valid && tx_data !== ring[(n - 512) % 1024]) begin
      row_t difference;
      difference = tx_data ^ ring[(n - 512) % 1024];
      fail($sformatf("tx_data of row %0d differs from the input in %0d bits", n - 512, $countones(difference)));
    end
    expect_start = expect_valid && (tx_lock === 1'b1) && mod256(n - 512 - lock_phase) == 0;
    if (tx_block_start !== expect_start) begin
      fail($sformatf("tx_block_start is %b, expected %b (output row %0d, lock %b, phase %0d)", tx_block_start,
                     expect_start, n - 512, tx_lock, lock_phase));
    end
    if (throughput_on && tx_lock === 1'b1 && tx_valid === 1'b1) begin
      throughput_rows++;
      throughput_last_ns = $realtime;
    end
  endfunction

  function automatic void monitor_lock();
    if (cycle <= reset_first_edge + 8) begin
      return;
    end
    if (tx_lock === lock_level) begin
      if (lock_window_open && cycle > lock_window_latest) begin
        lock_window_open = 1'b0;
        if (!lock_window_target) begin
          fail($sformatf("tx_lock did not fall by edge %0d", lock_window_latest));
        end else if (confirm_failures >= 0 && confirm_failures <= reg_confirm_limit) begin
          fail($sformatf("tx_lock did not rise by edge %0d (confirmation of phase %0d, %0d failures)",
                         lock_window_latest, confirm_phase, confirm_failures));
        end
      end
      return;
    end
    if ($isunknown(tx_lock)) begin
      fail("tx_lock is unknown");
      return;
    end
    if (lock_window_open && tx_lock == lock_window_target && cycle >= lock_window_earliest
        && cycle <= lock_window_latest) begin
      lock_window_open = 1'b0;
      lock_level = tx_lock;
      if (tx_lock) begin
        lock_rose();
      end else begin
        lock_fall_edge = cycle;
      end
      return;
    end
    if (lock_window_open && tx_lock == lock_window_target) begin
      fail($sformatf("tx_lock went to %b at edge %0d, outside %0d to %0d", tx_lock, cycle, lock_window_earliest,
                     lock_window_latest));
    end else begin
      fail($sformatf("tx_lock went to %b unexpectedly", tx_lock));
    end
    lock_level = tx_lock;
    lock_window_open = 1'b0;
  endfunction

  function automatic void lock_rose();
    if (confirm_failures > reg_confirm_limit) begin
      fail($sformatf("tx_lock rose with %0d confirmation failures over the limit %0d", confirm_failures,
                     reg_confirm_limit));
    end
    lock_rises++;
    lock_phase = confirm_phase;
    lock_rows = rows_in;
    locked_start_pending = 1'b1;
    confirm_cycles = cycle - search_end_header_edge;
    throughput_rows = 0;
    throughput_start_ns = $realtime;
    throughput_last_ns = $realtime;
    throughput_on = 1'b1;
  endfunction

  // TEST HELPERS
  task automatic wait_ticket(input int ticket, input int timeout = 3000);
    int limit;
    limit = cycle + timeout;
    while (ticket_state[ticket] < 2) begin
      if (cycle > limit) begin
        fail($sformatf("no response to the request for address %h within %0d cycles", ticket_address[ticket],
                       timeout));
        end_run();
      end
      step();
    end
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    int ticket;
    ticket = request_read(address);
    wait_ticket(ticket);
    value = ticket_data[ticket];
  endtask

  task automatic write_register(input int address, input logic [31:0] value, output logic [31:0] response);
    int ticket;
    ticket = request_write(address, value);
    wait_ticket(ticket);
    response = ticket_data[ticket];
  endtask

  task automatic wait_events(input int code, input int target, input int timeout, input string what);
    int limit;
    limit = cycle + timeout;
    while (event_count[code] < target) begin
      if (cycle > limit) begin
        fail($sformatf("%s: event code %0d not seen within %0d cycles", what, code, timeout));
        end_run();
      end
      step();
    end
  endtask

  task automatic wait_rows(input int target);
    while (rows_in < target) begin
      step();
    end
  endtask

  task automatic wait_idle_cfg();
    while (request_queue.size() > 0 || driver_phase != 0 || response_queue.size() > 0 || out_in_packet) begin
      step();
    end
  endtask

  function automatic void check_value(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
    end
  endfunction

  // Random register traffic that leaves every setting as it is.
  function automatic void random_request();
    int choice;
    int address;
    choice = $urandom_range(0, 99);
    if (choice < 35) begin
      void'(request_read(ADDR_SCORE + $urandom_range(0, 255)));
    end else if (choice < 70) begin
      logic [1:0] opcode;
      case ($urandom_range(0, 2))
        0: opcode = 2'b00;
        1: opcode = 2'b01;
        default: opcode = 2'b11;
      endcase
      void'(request_read($urandom_range(0, 9), opcode, 14'($urandom)));
    end else if (choice < 80) begin
      address = $urandom_range(ADDR_THRESHOLD, ADDR_LOSS_COUNT);
      void'(request_write(address, (32'($urandom) & ~rw_mask(address)) | 32'(rw_value(address)), 14'($urandom)));
    end else if (choice < 90) begin
      address = ($urandom_range(0, 1) == 0) ? $urandom_range(10, 255) : $urandom_range(512, 65535);
      void'(request_read(address));
    end else begin
      case ($urandom_range(0, 3))
        0: address = ADDR_ID;
        1: address = ADDR_STATUS;
        2: address = ADDR_SCORE + $urandom_range(0, 255);
        default: address = ($urandom_range(0, 1) == 0) ? $urandom_range(10, 255) : $urandom_range(512, 65535);
      endcase
      void'(request_write(address, $urandom, 14'($urandom)));
    end
  endfunction

  // Reads of one candidate's score around the edge of its last verdict.
  task automatic score_reads_around(input int candidate, input int write_edge);
    while (cycle < write_edge - 6) begin
      step();
    end
    while (cycle < write_edge + 26) begin
      if (request_queue.size() == 0) begin
        void'(request_read(ADDR_SCORE + candidate));
      end
      step();
    end
  endtask

  // Edge of the last verdict of a candidate, for a search at full rate from row n_s.
  function automatic int full_rate_write_edge(input int slot, input int turn);
    return search_first_edge + slot * SPACING + 511 * turn + 510;
  endfunction

  task automatic read_all_scores(input bit error_free);
    int tickets [256];
    for (int c = 0; c < 256; c++) begin
      tickets[c] = request_read(ADDR_SCORE + c);
    end
    wait_ticket(tickets[255], 6000);
    if (error_free) begin
      if (true_phase < 0) begin
        fail("bench: no true phase known for the score check");
        return;
      end
      check_value($sformatf("SCORE of the true phase %0d", true_phase), ticket_data[tickets[true_phase]], 32'd255);
      for (int c = 0; c < 256; c++) begin
        if (c != true_phase && ticket_data[tickets[c]] > 32'd4) begin
          fail($sformatf("SCORE %0d of a wrong phase is %0d on an error-free stream", c, ticket_data[tickets[c]]));
        end
      end
    end
  endtask

  // Every page that differs from the score page in one address bit is unused and reads 0, also at the entry of a
  // score above 0, where a decode that ignores that bit returns the score. The entry must hold its score throughout.
  task automatic check_score_pages(input int entry);
    int tickets [$];
    int write_edge;
    int page_address;
    write_edge = table_write_edge[entry];
    if (!table_new_known[entry] || table_new[entry] == 0 || cycle < write_edge + VERDICT_CYCLES + 22) begin
      fail($sformatf("bench: SCORE %0d holds no settled score above 0 for the unused pages", entry));
      return;
    end
    for (int page_bit = 0; page_bit < 8; page_bit++) begin
      page_address = (ADDR_SCORE ^ (256 << page_bit)) + entry;
      // Page 0 holds the registers below 0x00a
      if (page_address > ADDR_SENSOR_RESULT) begin
        tickets.push_back(request_read(page_address));
      end
    end
    tickets.push_back(request_read(ADDR_SCORE + entry));
    wait_ticket(tickets[tickets.size() - 1]);
    check(table_write_edge[entry] == write_edge,
          $sformatf("bench: SCORE %0d was written again during the reads of the unused pages", entry));
  endtask

  task automatic check_status_now(input int state, input int phase, input int best, input int searches,
                                  input bit phase_known = 1'b1);
    logic [31:0] value;
    logic [31:0] mask;
    read_register(ADDR_STATUS, value);
    mask = phase_known ? 32'hffff_fffb : 32'hffff_00fb;
    check_value("STATUS", value & mask, {8'(searches), 8'(best), 8'(phase), 6'd0, 2'(state)} & mask);
  endtask

  // Waits for the end of the running search, or of the next one when none runs, and for its event.
  task automatic expect_search_end(input string what, input int number = -1);
    int target;
    int limit;
    target = (number >= 0) ? number : (search_active ? search_number : search_number + 1);
    limit = cycle + 2 * SEARCH_ROWS + 4000;
    while (finished_number < target || pending_search_end()) begin
      if (cycle > limit) begin
        fail($sformatf("%s: no search end within %0d cycles", what, 2 * SEARCH_ROWS + 4000));
        end_run();
      end
      step();
    end
  endtask

  function automatic bit pending_search_end();
    foreach (expected_events[i]) begin
      if (expected_events[i].code == EVENT_SEARCH_END) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_lock(input string what);
    int rises;
    int events;
    int limit;
    rises = lock_rises_before + 1;
    events = lock_events_before + 1;
    limit = cycle + 5000;
    while (lock_rises < rises || event_count[EVENT_LOCK] < events) begin
      if (cycle > limit) begin
        fail($sformatf("%s: no lock and lock event within 5000 cycles", what));
        end_run();
      end
      step();
    end
  endtask

  task automatic control_restart(input logic [31:0] written = 32'h0000_0001);
    logic [31:0] response;
    rx_hold = 1'b1;
    step(3);
    control_busy = 1'b1;
    status_version++;
    if (lock_level) begin
      lock_window_open = 1'b1;
      lock_window_target = 1'b0;
      lock_window_earliest = cycle + 1;
      lock_window_latest = cycle + 64;
    end
    write_register(ADDR_CONTROL, written, response);
    restart_models();
    step($urandom_range(1, 4));
    rx_hold = 1'b0;
  endtask

  // Models after a restart by CONTROL bit 0 whose write is answered, with rows still held
  function automatic void restart_models();
    search_active = 1'b0;
    search_next_row = -1;
    confirm_active = 1'b0;
    locked_active = 1'b0;
    locked_start_pending = 1'b0;
    throughput_on = 1'b0;
    status_state = 0;
    status_phase_known = 1'b0;
    status_version++;
    control_busy = 1'b0;
    search_start_pending = 1'b1;
  endfunction

  // Errors at column 255 of rows 0 to count-1 of a block lower its pair score to 255 - count.
  function automatic void lower_pair_score(input int block_row0, input int count);
    for (int r = 0; r < count; r++) begin
      row_t mask;
      mask = '0;
      mask[255] = 1'b1;
      error_mask[block_row0 + r] = mask;
    end
  endfunction

  function automatic int next_block_row(input int phase, input int from_row);
    return from_row + mod256(phase - from_row);
  endfunction

  // SENSOR HELPERS
  task automatic set_sensor_values(input int temperature, input int droop);
    thermal_droop_sensor_pkg::temperature_code = 10'(temperature);
    thermal_droop_sensor_pkg::droop_code = 8'(droop);
  endtask

  task automatic sensor_start(input int mode, output logic [31:0] response);
    int ticket;
    ticket = request_write(ADDR_SENSOR_CONTROL, {24'd0, 4'(mode), 3'd0, 1'b1});
    wait_ticket(ticket);
    response = ticket_data[ticket];
    if (!response[31]) begin
      sensor_start_edge = ticket_data_edge[ticket];
    end
  endtask

  // Polls until the sensor is idle and returns the result, which must be new.
  task automatic sensor_wait_result(input int mode, input int temperature, input int droop, input string what);
    logic [31:0] value;
    int limit;
    int ticket;
    int latency;
    limit = cycle + 600;
    value = 32'h2;
    while (value[1]) begin
      ticket = request_read(ADDR_SENSOR_CONTROL);
      wait_ticket(ticket);
      value = ticket_data[ticket];
      if (cycle > limit) begin
        fail($sformatf("%s: sensor still busy after 600 cycles", what));
        return;
      end
    end
    latency = ticket_take_edge[ticket] - sensor_start_edge;
    if (latency > sensor_latency_max) begin
      sensor_latency_max = latency;
    end
    if (latency > SENSOR_CYCLES) begin
      fail($sformatf("%s: sensor idle only %0d cycles after the start, bound %0d", what, latency, SENSOR_CYCLES));
    end
    read_register(ADDR_SENSOR_RESULT, value);
    check_value($sformatf("%s: SENSOR_RESULT", what), value,
                {1'b1, 13'd0, 8'(droop), 10'(temperature + mode)});
    read_register(ADDR_SENSOR_RESULT, value);
    check_value($sformatf("%s: SENSOR_RESULT read again", what), value, {14'd0, 8'(droop), 10'(temperature + mode)});
    sensor_results_seen++;
  endtask

  // TESTS
  task automatic test_workload();
    int true_q;
    logic [31:0] value;
    int id_ticket;
    int sensor_ticket;
    watchdog_cycles = SEARCH_ROWS + 8000;
    start_code_stream(choose_phase());

    // Request in the first cycle after reset
    id_ticket = request_read(ADDR_ID);
    sensor_ticket = request_read(ADDR_SENSOR_CONTROL);
    wait_ticket(id_ticket);
    cfg_ready_rate = 0.75;
    cfg_gap_rate = 0.2;
    check(ticket_take_edge[id_ticket] == reset_release_edge + 1,
          $sformatf("the request offered from the first edge after reset was taken at edge %0d, released at %0d",
                    ticket_take_edge[id_ticket], reset_release_edge));
    wait_ticket(sensor_ticket);
    check(ticket_data[sensor_ticket][2] == 1'b1, "SENSOR_CONTROL does not show the interface in reset after rst_n");
    check(search_first_edge == reset_release_edge, "row 0 was not taken at the first edge after reset");

    register_checks();

    // Random traffic and score reads that meet the scheduler's writes
    for (int burst = 0; burst < 6; burst++) begin
      int slot;
      int turn;
      int write_edge;
      slot = burst % PHASES;
      turn = 2 + burst * 12;
      write_edge = full_rate_write_edge(slot, turn);
      while (cycle < write_edge - 200) begin
        if (request_queue.size() == 0 && $urandom_range(0, 9) == 0) begin
          random_request();
        end
        step();
      end
      score_reads_around(mod256(search_first_row + slot * SPACING - turn), write_edge);
    end
    while (rows_in < search_end_row - 600) begin
      if (request_queue.size() == 0 && $urandom_range(0, 19) == 0) begin
        random_request();
      end
      step();
    end

    // Quiet configuration port for the figure
    cfg_ready_rate = 1.0;
    cfg_gap_rate = 0.0;
    wait_idle_cfg();
    true_q = true_phase;
    check_status_now(0, 0, 0, 0);
    expect_search_end("workload search");
    check(last_best == true_q && last_outcome == 0, $sformatf("bench: model chose %0d (outcome %0d), true phase %0d",
                                                               last_best, last_outcome, true_q));
    check(candidate_score[true_q] == 255, "bench: model scores the true phase below 255");
    $display("FIGURE search_cycles %0d", last_search_cycles);
    check(last_search_cycles <= SEARCH_CYCLES_MAX, $sformatf("search took %0d cycles, bound %0d", last_search_cycles,
                                                            SEARCH_CYCLES_MAX));
    check_status_now(1, true_q, 255, 1);
    read_all_scores(1'b1);

    expect_lock("workload confirmation");
    $display("FIGURE confirm_cycles %0d", confirm_cycles);
    check(confirm_cycles <= CONFIRM_CYCLES_MAX, $sformatf("confirmation took %0d cycles, bound %0d", confirm_cycles,
                                                         CONFIRM_CYCLES_MAX));
    check(lock_phase == true_q, "locked phase is not the true phase");
    check_status_now(2, true_q, 255, 1);

    // Sensor reset alone while locked
    step(300);
    pulse_resets(0, 64);
    step(10);
    read_register(ADDR_SENSOR_CONTROL, value);
    check(value[2] == 1'b1, "SENSOR_CONTROL does not show sensor_rst_n");
    read_register(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT in sensor reset", value, 32'd0);
    step(70);
    read_register(ADDR_SENSOR_CONTROL, value);
    check(value[2] == 1'b0, "SENSOR_CONTROL still shows reset after sensor_rst_n ended");

    // Locked blocks at full rate
    cfg_ready_rate = 0.8;
    for (int i = 0; i < 1700; i++) begin
      if (request_queue.size() == 0 && $urandom_range(0, 15) == 0) begin
        random_request();
      end
      step();
    end
    wait_idle_cfg();
    step(20);
    check(lock_level == 1'b1 && pair_count >= 4, $sformatf("lock held for %0d scored pairs", pair_count));
    check(event_count[EVENT_SEARCH_END] == 1 && event_count[EVENT_LOCK] == 1 && event_count[EVENT_LOSS] == 0,
          "workload events are not one search end and one lock");
    begin
      real gbps;
      gbps = 256.0 * throughput_rows / (throughput_last_ns - throughput_start_ns);
      $display("FIGURE throughput_gbps %0.3f", gbps);
      check(throughput_rows > 2000, $sformatf("only %0d locked rows for the throughput figure", throughput_rows));
      check(gbps >= THROUGHPUT_MIN_GBPS, $sformatf("throughput %0.3f Gb/s below %0.1f", gbps, THROUGHPUT_MIN_GBPS));
    end
  endtask

  task automatic register_checks();
    logic [31:0] value;
    int tickets [20];
    int address;

    // Reset values
    tickets[0] = request_read(ADDR_ID);
    tickets[1] = request_read(ADDR_CONTROL);
    tickets[2] = request_read(ADDR_THRESHOLD, 2'b00, 14'h3fff);
    tickets[3] = request_read(ADDR_MARGIN, 2'b11, 14'h1234);
    tickets[4] = request_read(ADDR_CONFIRM_LIMIT);
    tickets[5] = request_read(ADDR_LOSS_THRESHOLD);
    tickets[6] = request_read(ADDR_LOSS_COUNT);
    tickets[7] = request_read(ADDR_SENSOR_RESULT);
    tickets[8] = request_read(ADDR_STATUS);
    tickets[9] = request_read('h00a);
    tickets[10] = request_read('h0ff);
    tickets[11] = request_read('h200);
    tickets[12] = request_read('h1103);
    tickets[13] = request_read('hffff);
    tickets[14] = request_read('h8001);
    wait_ticket(tickets[14]);
    check_value("ID", ticket_data[tickets[0]], ID_VALUE);
    check_value("CONTROL", ticket_data[tickets[1]], 32'd0);
    check_value("THRESHOLD reset", ticket_data[tickets[2]], 32'd16);
    check_value("MARGIN reset", ticket_data[tickets[3]], 32'd8);
    check_value("CONFIRM_LIMIT reset", ticket_data[tickets[4]], 32'd64);
    check_value("LOSS_THRESHOLD reset", ticket_data[tickets[5]], 32'd8);
    check_value("LOSS_COUNT reset", ticket_data[tickets[6]], 32'd4);
    check_value("SENSOR_RESULT reset", ticket_data[tickets[7]], 32'd0);
    check_value("STATUS reset", ticket_data[tickets[8]], 32'd0);
    for (int i = 9; i <= 14; i++) begin
      check_value("unused address", ticket_data[tickets[i]], 32'd0);
    end

    // Writes and read-back
    for (address = ADDR_THRESHOLD; address <= ADDR_LOSS_COUNT; address++) begin
      logic [31:0] written;
      written = $urandom;
      write_register(address, written, value);
      check_value($sformatf("write response of %h", address), value, written & rw_mask(address));
      read_register(address, value);
      check_value($sformatf("read-back of %h", address), value, written & rw_mask(address));
    end
    write_register(ADDR_ID, 32'hffff_ffff, value);
    check_value("write response of ID", value, ID_VALUE);
    write_register('h0ab, 32'hffff_ffff, value);
    check_value("write response of an unused address", value, 32'd0);
    read_register('h0ab, value);
    check_value("read of an unused address after a write", value, 32'd0);
    write_register(ADDR_CONTROL, 32'hffff_fffe, value);
    check_value("write response of CONTROL", value, 32'd0);
    write_register(ADDR_STATUS, 32'hffff_ffff, value);
    read_register(ADDR_STATUS, value);
    check_value("STATUS after a write", value, 32'd0);

    // SENSOR_CONTROL once the sensor interface has left reset
    while (cycle < reset_release_edge + 70) begin
      step();
    end
    read_register(ADDR_SENSOR_CONTROL, value);
    check_value("SENSOR_CONTROL reset", value, 32'd0);

    // Settings for the rest of the search, all within reach of an error-free stream
    write_register(ADDR_THRESHOLD, 32'($urandom_range(0, 255)), value);
    write_register(ADDR_MARGIN, 32'($urandom_range(0, 200)), value);
    write_register(ADDR_CONFIRM_LIMIT, 32'($urandom_range(0, 1023)), value);
    write_register(ADDR_LOSS_THRESHOLD, 32'($urandom_range(0, 255)), value);
    write_register(ADDR_LOSS_COUNT, 32'($urandom_range(0, 255)), value);
  endtask

  // The directed case of the reference model: phase, error positions in B(b) and the rows it expects.
  int case_phase = -1;
  int case_n_end = -1;
  int case_block_b = -1;
  int case_error_rows [$];
  int case_error_columns [$];

  task automatic read_review_case();
    int file;
    string line;
    string key;
    string suffix;
    int value;
    file = $fopen("tests/cases/review_case_1.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/review_case_1.txt");
      return;
    end
    suffix = $sformatf("_phases%0d", PHASES);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %d", key, value) != 2) begin
        continue;
      end
      if (key == "phase") begin
        case_phase = value;
      end else if (key == "error_row") begin
        case_error_rows.push_back(value);
      end else if (key == "error_column") begin
        case_error_columns.push_back(value);
      end else if (key == {"n_end", suffix}) begin
        case_n_end = value;
      end else if (key == {"block_b", suffix}) begin
        case_block_b = value;
      end
    end
    $fclose(file);
    if (case_phase < 0 || case_n_end < 0 || case_block_b < 0 || case_error_rows.size() == 0
        || case_error_rows.size() != case_error_columns.size()) begin
      fail("tests/cases/review_case_1.txt lacks the phase, errors, n_end or block_b of this PHASES");
    end
  endtask

  function automatic void add_case_errors(input int block_row0);
    foreach (case_error_rows[i]) begin
      row_t mask;
      // A conditional expression here gave a random word in two-state runs from a random start, so an if is used.
      mask = '0;
      if (error_mask.exists(block_row0 + case_error_rows[i])) begin
        mask = error_mask[block_row0 + case_error_rows[i]];
      end
      mask[case_error_columns[i]] = 1'b1;
      error_mask[block_row0 + case_error_rows[i]] = mask;
    end
  endfunction

  task automatic test_review();
    logic [31:0] value;
    int number;
    int ticket;
    int first_row;
    watchdog_cycles = 2 * SEARCH_ROWS + 10000;
    read_review_case();
    start_code_stream($urandom_range(0, 255));

    // rst_n alone in mid-traffic, with a row and a request at the first edge after it
    wait_rows(1200 + $urandom_range(0, 400));
    write_register(ADDR_THRESHOLD, 32'd77, value);
    for (int i = 0; i < 4; i++) begin
      void'(request_read(ADDR_SCORE + i));
    end
    step(2);
    pulse_resets($urandom_range(4, 9), 0);
    start_code_stream(case_phase);
    step(1);
    ticket = request_read(ADDR_THRESHOLD);
    wait_ticket(ticket);
    check(ticket_take_edge[ticket] == reset_release_edge + 1,
          $sformatf("the request offered from the first edge after rst_n was taken at edge %0d, released at %0d",
                    ticket_take_edge[ticket], reset_release_edge));
    check(search_first_edge == reset_release_edge && search_first_row == 0,
          "row 0 was not taken at the first edge after rst_n");
    check_value("THRESHOLD after rst_n", ticket_data[ticket], 32'd16);

    // Directed errors in B(b)
    while (!search_active) begin
      step();
    end
    number = search_number;
    wait_rows(search_end_row + 1);
    if (!confirm_active) begin
      fail("bench: the review search did not go to confirmation");
      return;
    end
    first_row = confirm_first_row + 256;
    check(search_end_row == case_n_end && first_row == case_block_b,
          $sformatf("bench: n_end %0d and B(b) at row %0d, the reference case has %0d and %0d", search_end_row,
                    first_row, case_n_end, case_block_b));
    add_case_errors(first_row);
    expect_search_end("review search", number);
    expect_lock("review confirmation");
    check(error_mask.size() == 0, "bench: review errors were not all driven");
    check(confirm_failures == 0, $sformatf("bench: reference decode leaves %0d failures", confirm_failures));
    check(lock_phase == true_phase, "review case locked at a wrong phase");

    // The same errors with two more in each R word's B(a) part, so that a lost C1 correction fails in R2
    step(600);
    control_restart();
    while (!search_active) begin
      step();
    end
    number = search_number;
    wait_rows(search_end_row + 1);
    if (!confirm_active) begin
      fail("bench: the second review search did not go to confirmation");
      return;
    end
    add_case_errors(confirm_first_row + 256);
    for (int i = 0; i < 2; i++) begin
      row_t mask;
      mask = '0;
      mask[case_error_rows[0]] = 1'b1;
      error_mask[confirm_first_row + 50 + 100 * i] = mask;
      mask = '0;
      mask[case_error_rows[case_error_rows.size() - 1]] = 1'b1;
      error_mask[confirm_first_row + 100 + 100 * i] = mask;
    end
    expect_search_end("second review search", number);
    expect_lock("second review confirmation");
    check(error_mask.size() == 0, "bench: second review errors were not all driven");
    check(confirm_failures == 0, $sformatf("bench: reference decode leaves %0d failures", confirm_failures));

    // rst_n while locked
    step(600);
    pulse_resets(4, 0);
    step(20);
    check_status_now(0, 0, 0, 0);
    step(100);
  endtask

  task automatic test_ber();
    logic [31:0] value;
    int failures_first;
    watchdog_cycles = 2 * SEARCH_ROWS + 12000;
    start_code_stream(choose_phase());
    error_rate = 0.0032;
    hold_after_confirm = 1'b1;

    // First search and a failed confirmation at the limit below the failures
    expect_search_end("near-threshold search");
    check(last_best == true_phase && last_outcome == 0, "near-threshold search did not choose the true phase");
    $display("NOTE true phase score %0d runner-up %0d", last_best_score, last_runner_score);
    check(last_best_score >= 20 && last_best_score <= 110, "bench: error rate does not give a near-threshold score");
    while (confirm_failures < 0) begin
      step();
    end
    failures_first = confirm_failures;
    $display("NOTE confirmation failures %0d", failures_first);
    if (failures_first == 0) begin
      fail("bench: no confirmation failures to test the limit with");
      return;
    end
    write_register(ADDR_CONFIRM_LIMIT, 32'(failures_first - 1), value);
    wait_events(EVENT_CONFIRM_FAILED, 1, 2000, "confirmation over the limit");
    check(lock_rises == 0, "locked although the failures exceeded the limit");

    // Second search locks at the limit equal to the failures
    expect_search_end("second near-threshold search");
    check(last_best == true_phase && last_outcome == 0, "second search did not choose the true phase");
    while (confirm_failures < 0 || confirmations < 2) begin
      step();
    end
    $display("NOTE confirmation failures %0d", confirm_failures);
    write_register(ADDR_CONFIRM_LIMIT, 32'(confirm_failures), value);
    expect_lock("confirmation at the limit");
    check(lock_phase == true_phase, "near-threshold stream locked at a wrong phase");
    step(1200);
    check_status_now(2, true_phase, last_best_score, 2);
  endtask

  task automatic test_gaps();
    watchdog_cycles = SEARCH_ROWS * 5 / 4 + 10000;
    start_code_stream(choose_phase(earlier_phase));
    error_rate = 0.0002;
    gap_rate = 0.06;
    cfg_gap_rate = 0.3;
    cfg_ready_rate = 0.6;
    while (event_count[EVENT_SEARCH_END] == 0) begin
      if (request_queue.size() == 0 && $urandom_range(0, 12) == 0) begin
        random_request();
      end
      step();
    end
    check(last_best == true_phase && last_outcome == 0, "search with gaps did not choose the true phase");
    read_all_scores(1'b0);
    check_score_pages(last_best);
    expect_lock("confirmation with gaps");
    for (int i = 0; i < 1600; i++) begin
      if (request_queue.size() == 0 && $urandom_range(0, 12) == 0) begin
        random_request();
      end
      step();
    end
    wait_idle_cfg();
    check(lock_level == 1'b1 && pair_count >= 3, "lock not held with gaps");

    // Restart by CONTROL while locked
    control_restart();
    step(200);
    check(lock_level == 1'b0 && lock_fall_edge > 0, "tx_lock did not fall on a restart");
    check_status_now(0, 0, last_best_score, 1, 1'b0);
  endtask

  task automatic test_noise();
    int first_number;
    int zeros_end;
    watchdog_cycles = 3 * SEARCH_ROWS + 14000;
    stream_kind = STREAM_RANDOM;
    cfg_ready_rate = 0.9;

    // Restart by CONTROL during the first search
    wait_rows(1000 + $urandom_range(0, 600));
    first_number = search_number;
    control_restart();

    // Random bits, then zeros, then a real phase, each from its restart row on
    wait_search_number(first_number + 1);
    schedule_stream(search_end_row + RESTART_ROWS, STREAM_ZEROS);
    wait_search_number(first_number + 2);
    zeros_end = search_end_row;
    schedule_stream(search_end_row + RESTART_ROWS, STREAM_CODE, choose_phase());
    wait_rows(zeros_end + 1);
    read_all_scores(1'b0);
    wait_search_number(first_number + 3);
    expect_search_end("real stream after the zeros");
    expect_lock("real stream after noise");
    step(800);
    check(outcome_history.size() == 3 && outcome_history[0] == 1 && outcome_history[1] == 2
          && outcome_history[2] == 0, "outcomes of the random, zero and real searches are not 1, 2 and 0");
    check(lock_rises == 1 && lock_phase == true_phase, "lock after noise is wrong");
  endtask

  task automatic test_loss();
    int first_phase;
    int block_row;
    int pattern [7] = '{56, 56, 55, 56, 56, 56, 56};
    int number;
    logic [31:0] value;
    watchdog_cycles = 3 * SEARCH_ROWS + 16000;
    start_code_stream(choose_phase());
    expect_search_end("first search");
    expect_lock("first lock");
    first_phase = lock_phase;

    // Pair scores around the loss threshold: two low, one at it, then four low
    write_register(ADDR_LOSS_THRESHOLD, 32'd200, value);
    write_register(ADDR_LOSS_COUNT, 32'd4, value);
    block_row = next_block_row(first_phase, rows_in + 700);
    for (int i = 0; i < 7; i++) begin
      lower_pair_score(block_row + 256 * i, pattern[i]);
    end
    wait_events(EVENT_LOSS, 1, 4000, "loss after four low pairs");
    check(loss_row == block_row + 256 * 6 + 254, $sformatf("bench: loss expected at row %0d, modelled at %0d",
                                                           block_row + 256 * 6 + 254, loss_row));

    // All ones, then a new phase
    stream_kind = STREAM_ONES;
    number = search_number;
    step(LOSS_EVENT_CYCLES + 8);
    check(lock_level == 1'b0, "tx_lock still high after the loss event");
    wait_search_number(number + 1);
    schedule_stream(search_end_row + RESTART_ROWS, STREAM_CODE, choose_phase(first_phase));
    wait_search_number(number + 2);
    check(outcome_history.size() == 2 && outcome_history[1] == 2, "all-one stream search did not end with outcome 2");
    expect_search_end("search at a new phase");
    check(last_best == true_phase && last_outcome == 0 && true_phase != first_phase,
          "new phase not chosen after the loss");
    expect_lock("lock at a new phase");

    // LOSS_COUNT of 0 acts as 1
    write_register(ADDR_LOSS_COUNT, 32'd0, value);
    write_register(ADDR_LOSS_THRESHOLD, 32'd255, value);
    block_row = next_block_row(true_phase, rows_in + 700);
    lower_pair_score(block_row, 1);
    wait_events(EVENT_LOSS, 2, 3000, "loss at a single low pair");
    check(loss_row == block_row + 254, "loss with LOSS_COUNT 0 is not at the first low pair");
    step(50);
    check_status_now(0, 0, last_best_score, 3, 1'b0);
  endtask

  task automatic test_sensor();
    logic [31:0] value;
    int mode;
    int temperature;
    int droop;
    int early_starts;
    watchdog_cycles = 40000;
    early_starts = 0;
    stream_kind = STREAM_RANDOM;
    set_sensor_values(300, 40);

    // In reset for 64 cycles after rst_n
    step(12);
    sensor_start(3, value);
    check(value[31] == 1'b1 && value[2] == 1'b1, $sformatf("start in sensor reset not refused: %h", value));
    read_register(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT after reset", value, 32'd0);
    step(80);

    // Starts, modes and a start refused while busy
    for (int i = 0; i < 4; i++) begin
      mode = (i == 0) ? 0 : (i == 1) ? 15 : $urandom_range(0, 15);
      temperature = $urandom_range(0, 1008);
      droop = $urandom_range(0, 255);
      set_sensor_values(temperature, droop);
      sensor_start(mode, value);
      check(value[31] == 1'b0, $sformatf("start refused while idle: %h", value));
      check(value[1] == 1'b1 && int'(value[7:4]) == mode, $sformatf("start response %h lacks busy or mode %0d", value,
                                                                     mode));
      sensor_start(mode ^ 5, value);
      check(value[31] == 1'b1 && value[1] == 1'b1, $sformatf("start while busy not refused: %h", value));
      sensor_wait_result(mode, temperature, droop, "conversion");
    end

    // sensor_rst_n alone in mid-conversion, with a start offered around the first cycle after it
    for (int delay = 0; delay < 64; delay += 7) begin
      int release_edge;
      int ticket;
      int lead;
      set_sensor_values(500, 17);
      sensor_start(9, value);
      check(value[31] == 1'b0, "start refused before sensor_rst_n");
      step(delay);
      pulse_resets(0, 64);
      step(1);
      release_edge = sensor_reset_first_edge + 64;
      step(6);
      read_register(ADDR_SENSOR_RESULT, value);
      check_value("SENSOR_RESULT in sensor_rst_n", value, 32'd0);
      sensor_start(4, value);
      check(value[31] == 1'b1 && value[2] == 1'b1, $sformatf("start in sensor_rst_n not refused: %h", value));
      set_sensor_values(200 + delay, 99);
      wait_idle_cfg();
      lead = delay % 4;
      while (cycle < release_edge - 2 - lead) begin
        step();
      end
      ticket = request_write(ADDR_SENSOR_CONTROL, {24'd0, 4'd6, 3'd0, 1'b1});
      wait_ticket(ticket);
      sensor_start_edge = ticket_data_edge[ticket];
      if (ticket_data_edge[ticket] >= release_edge) begin
        if (ticket_data_edge[ticket] <= release_edge + 2) begin
          early_starts++;
        end
        check(ticket_data[ticket][31] == 1'b0, $sformatf("start taken %0d cycles after sensor_rst_n refused: %h",
                                                         ticket_data_edge[ticket] - release_edge, ticket_data[ticket]));
        check(ticket_data_edge[ticket] <= release_edge + 4, "bench: start after sensor_rst_n not in its first cycles");
      end
      read_register(ADDR_SENSOR_RESULT, value);
      check_value("SENSOR_RESULT right after sensor_rst_n", value, 32'd0);
      if (ticket_data[ticket][31] == 1'b0) begin
        sensor_wait_result(6, 200 + delay, 99, "conversion after sensor_rst_n");
      end
    end

    // rst_n alone in mid-conversion: the interface stays in reset and the result is dropped
    for (int delay = 0; delay < 64; delay += 9) begin
      set_sensor_values(321, 12);
      sensor_start(1, value);
      check(value[31] == 1'b0, "start refused before rst_n");
      step(delay);
      pulse_resets(4, 0);
      step(30);
      sensor_start(2, value);
      check(value[31] == 1'b1 && value[2] == 1'b1, $sformatf("start within 64 cycles after rst_n not refused: %h", value));
      while (cycle < reset_release_edge + 70) begin
        step();
      end
      read_register(ADDR_SENSOR_CONTROL, value);
      check(value[2:1] == 2'b00, $sformatf("sensor interface busy or in reset 70 cycles after rst_n: %h", value));
      read_register(ADDR_SENSOR_RESULT, value);
      check_value("SENSOR_RESULT after rst_n in mid-conversion", value, 32'd0);
      set_sensor_values(123 + delay, 45);
      sensor_start(7, value);
      check(value[31] == 1'b0, "start after rst_n refused");
      sensor_wait_result(7, 123 + delay, 45, "conversion after rst_n");
    end

    // Both resets together at their least lengths, from each cycle after a start's data beat to past its result
    for (int delay = 0; delay < 84; delay++) begin
      int ticket;
      set_sensor_values(100 + delay, delay);
      wait_idle_cfg();
      ticket = request_write(ADDR_SENSOR_CONTROL, {24'd0, 4'(delay % 16), 3'd0, 1'b1});
      while (ticket_data_edge[ticket] < 0) begin
        step();
      end
      if (delay > 4) begin
        void'(request_write(ADDR_THRESHOLD, 32'd99));
      end
      step(delay);
      if (ticket_state[ticket] == 2) begin
        check(ticket_data[ticket][31] == 1'b0, "start refused before the joint reset");
      end
      pulse_resets(4, 64);
      step(6);
      read_register(ADDR_SENSOR_CONTROL, value);
      check(value[2] == 1'b1, "sensor interface not in reset after the joint reset");
      sensor_start(2, value);
      check(value[31] == 1'b1, "start during the sensor reset not refused");
      read_register(ADDR_THRESHOLD, value);
      check_value("THRESHOLD after the joint reset", value, 32'd16);
      while (cycle < reset_release_edge + 68) begin
        step();
      end
      read_register(ADDR_SENSOR_RESULT, value);
      check_value($sformatf("SENSOR_RESULT after the joint reset %0d cycles into a conversion", delay), value, 32'd0);
      read_register(ADDR_SENSOR_CONTROL, value);
      check(value[2:1] == 2'b00, $sformatf("sensor interface busy or in reset after the joint reset: %h", value));
      set_sensor_values(700 - delay, 255 - delay);
      sensor_start(15 - delay % 16, value);
      check(value[31] == 1'b0, "start after the joint reset refused");
      sensor_wait_result(15 - delay % 16, 700 - delay, 255 - delay, "conversion after the joint reset");
    end
    check(early_starts >= 3, $sformatf("only %0d starts were taken in the first cycles after sensor_rst_n", early_starts));
    check(sensor_results_seen >= 4 + 8 + 80, $sformatf("only %0d sensor results were checked", sensor_results_seen));
    $display("NOTE longest start to idle %0d cycles", sensor_latency_max);
  endtask

  // Waits until the true phase is scored in the running search and returns its score.
  task automatic wait_true_score(output int score);
    int phase;
    while (!search_active || pending_phase >= 0 || true_phase < 0) begin
      step();
    end
    phase = true_phase;
    while (candidate_search[phase] != search_number) begin
      if (!search_active) begin
        fail("bench: the search ended before the true phase was scored");
        end_run();
      end
      step();
    end
    score = candidate_score[phase];
  endtask

  task automatic wait_search_number(input int target);
    while (search_number < target) begin
      step();
    end
  endtask

  function automatic int runner_so_far();
    int runner;
    runner = 0;
    for (int i = 0; i < completions; i++) begin
      if (completion_order[i] != true_phase && candidate_score[completion_order[i]] > runner) begin
        runner = candidate_score[completion_order[i]];
      end
    end
    return runner;
  endfunction

  task automatic test_decisions();
    logic [31:0] value;
    int score;
    int runner;
    watchdog_cycles = 3 * SEARCH_ROWS + 12000;
    start_code_stream(choose_phase());
    error_rate = 0.0032;

    // THRESHOLD one above the best score
    wait_true_score(score);
    write_register(ADDR_THRESHOLD, 32'(score + 1), value);
    expect_search_end("search below THRESHOLD");
    check(last_outcome == 1 && last_best_score == score, $sformatf("bench: outcome %0d best %0d, expected 1 and %0d",
                                                                    last_outcome, last_best_score, score));

    // THRESHOLD at the best score, MARGIN one above the lead
    wait_true_score(score);
    runner = runner_so_far();
    write_register(ADDR_THRESHOLD, 32'(score), value);
    write_register(ADDR_MARGIN, 32'(score - runner + 1), value);
    expect_search_end("search below MARGIN");
    check(last_outcome == 2, $sformatf("bench: outcome %0d, expected 2", last_outcome));

    // Both at the boundary
    wait_true_score(score);
    while (completions < 252) begin
      step();
    end
    runner = runner_so_far();
    write_register(ADDR_THRESHOLD, 32'(score), value);
    write_register(ADDR_MARGIN, 32'(score - runner), value);
    write_register(ADDR_CONFIRM_LIMIT, 32'd1023, value);
    expect_search_end("search at both boundaries");
    if (last_runner_score != runner) begin
      $display("NOTE runner-up rose to %0d after the margin was set", last_runner_score);
    end else begin
      check(last_outcome == 0, $sformatf("bench: outcome %0d at both boundaries", last_outcome));
      expect_lock("lock at the decision boundaries");
      check(lock_phase == true_phase, "boundary decision locked at a wrong phase");
      step(600);
      check_status_now(2, true_phase, score, 3);
    end
  endtask

  // R1 CORRECTION PATTERN
  // R word r carries B(b) errors at columns e and e + 1 with e = r + shift - 1, so that every column from 1 to 254
  // takes one correction on each port. The spare word r = -shift carries column 0 as its second position, behind a
  // B(a) error, or a lone error at column 255. Row c of B(c) adds two errors to C word c, which then holds exactly
  // two errors after a working R1 and three when one of its corrections is lost.
  localparam int CORRECTION_ROUNDS = 4;
  localparam int PAIR_CANDIDATES = 24;
  localparam int SPARE_ROW_A = 128;
  bit fault_seen [256][2][19][2];               // column, port, mask bit, stuck value

  function automatic int correction_word(input int column, input int port, input int shift, input bit spare_column0);
    if (port == 1) begin
      if (column >= 1) begin
        return mod256(column - shift);
      end
      return spare_column0 ? mod256(-shift) : -1;
    end
    if (column <= 254) begin
      return mod256(column + 1 - shift);
    end
    return spare_column0 ? -1 : mod256(-shift);
  endfunction

  function automatic void add_error(input int row, input int column);
    row_t mask;
    mask = '0;
    if (error_mask.exists(row)) begin
      mask = error_mask[row];
    end
    mask[column] = 1'b1;
    error_mask[row] = mask;
  endfunction

  // Counts the wrong mask bits of a column's corrections that a pair of B(c) errors would show, which are those whose
  // one-bit change of C word c no longer decodes.
  function automatic int pair_gain(input syn_t syndrome, input int column, input int shift, input bit spare_column0,
                                   input bit mark);
    int gain;
    int word;
    decode_t result;
    gain = 0;
    for (int b = 0; b < 19; b++) begin
      result = decode(syndrome ^ (syn_t'(1) << b));
      if (result.ok) begin
        continue;
      end
      for (int port = 0; port < 2; port++) begin
        word = correction_word(column, port, shift, spare_column0);
        if (word >= 0 && !fault_seen[column][port][b][!h_col[word][b]]) begin
          gain++;
          if (mark) begin
            fault_seen[column][port][b][!h_col[word][b]] = 1'b1;
          end
        end
      end
    end
    return gain;
  endfunction

  function automatic void add_correction_pattern(input int block_a, input int shift, input bit spare_column0,
                                                 input int round);
    int block_b;
    int block_c;
    int spare;
    block_b = block_a + 256;
    block_c = block_a + 512;
    spare = mod256(-shift);

    // Two errors in every R word
    for (int e = 0; e < 255; e++) begin
      add_error(block_b + mod256(e + 1 - shift), e);
      add_error(block_b + mod256(e + 1 - shift), e + 1);
    end
    if (spare_column0) begin
      add_error(block_a + SPARE_ROW_A, spare);
      add_error(block_b + spare, 0);
    end else begin
      add_error(block_b + spare, 255);
    end

    // Two errors in every C word, the pair that shows the most wrong mask bits not yet shown
    for (int c = 0; c < 256; c++) begin
      int best_first;
      int best_second;
      int best_gain;
      int first;
      int second;
      int gain;
      best_first = 0;
      best_second = 1;
      best_gain = -1;
      for (int t = 0; t < PAIR_CANDIDATES; t++) begin
        first = (5 * c + 37 * t + 71 * round) % 254;
        second = (first + 1 + (11 * c + 23 * t + 13 * round) % 253) % 254;
        gain = pair_gain(h_row[first] ^ h_row[second], c, shift, spare_column0, 1'b0);
        if (gain > best_gain) begin
          best_gain = gain;
          best_first = first;
          best_second = second;
        end
      end
      void'(pair_gain(h_row[best_first] ^ h_row[best_second], c, shift, spare_column0, 1'b1));
      add_error(block_c + c, best_first);
      add_error(block_c + c, best_second);
    end
  endfunction

  task automatic test_corrections();
    // At a shift of 16 each port-1 correction of column c lands in the cycle in which row c of B(c) is absorbed
    // into C word c, and at 17 each port-0 correction does, so rounds 2 and 3 sum all three terms of a column.
    int shifts [CORRECTION_ROUNDS] = '{6, 12, 16, 17};
    int number;
    int phase;
    int faults;
    watchdog_cycles = CORRECTION_ROUNDS * (SEARCH_ROWS + 3000) + 10000;
    foreach (fault_seen[column, port, bit_index, value]) begin
      fault_seen[column][port][bit_index][value] = 1'b0;
    end

    // Phase 0 is slot 0's first candidate of the search after reset
    start_code_stream(0);
    for (int round = 0; round < CORRECTION_ROUNDS; round++) begin
      if (round > 0) begin
        step(600);
        phase = (round == 2) ? mod256(rows_in) : choose_phase(true_phase);
        start_code_stream(phase);
        control_restart();
      end
      while (!search_active) begin
        step();
      end
      number = search_number;
      if (round == 0) begin
        check(search_first_row == 0 && search_first_edge == reset_release_edge,
              "bench: the first correction search does not start at row 0");
      end
      wait_rows(search_end_row + 1);
      if (!confirm_active) begin
        fail($sformatf("bench: correction search %0d did not go to confirmation", round));
        return;
      end
      check(confirm_phase == true_phase, $sformatf("correction search %0d chose %0d, true phase %0d", round,
                                                   confirm_phase, true_phase));
      if (round != 1 && round != 3) begin
        check(true_phase == mod256(search_first_row), "bench: the true phase is not slot 0's first candidate");
      end
      add_correction_pattern(confirm_first_row, shifts[round], round % 2 == 0, round);
      expect_search_end($sformatf("correction search %0d", round), number);
      expect_lock($sformatf("correction confirmation %0d", round));
      check(error_mask.size() == 0, "bench: correction errors were not all driven");
      check(confirm_failures == 0, $sformatf("bench: reference decode leaves %0d failures", confirm_failures));
      check(lock_phase == true_phase, $sformatf("correction confirmation %0d locked at a wrong phase", round));
    end

    faults = 0;
    for (int c = 0; c < 256; c++) begin
      for (int port = 0; port < 2; port++) begin
        for (int b = 0; b < 19; b++) begin
          faults += fault_seen[c][port][b][0] + fault_seen[c][port][b][1];
        end
      end
    end
    // Bit 18 of h_col is always 1, so only its stuck-at-0 counts
    $display("NOTE wrong mask bits shown %0d of %0d", faults, 256 * 2 * 36);
    step(600);
    check_status_now(2, true_phase, 255, CORRECTION_ROUNDS);
  endtask

  // EXACT PORT HELPERS
  // Tests act after the falling edge, so cfg_out_valid and cfg_in_ready now are the values of the next edge.
  task automatic take_beat(output int taken_edge);
    int limit;
    limit = cycle + 3000;
    while (cfg_out_valid !== 1'b1) begin
      if (cycle > limit) begin
        fail("no beat offered on cfg_out within 3000 cycles");
        end_run();
      end
      step();
    end
    cfg_out_ready = 1'b1;
    step();
    taken_edge = cycle;
  endtask

  task automatic take_beat_at(input int target);
    if (cycle >= target) begin
      fail($sformatf("bench: edge %0d for a beat has passed", target));
      return;
    end
    while (cycle < target - 1) begin
      step();
    end
    if (cfg_out_valid !== 1'b1) begin
      fail($sformatf("no beat offered on cfg_out for edge %0d", target));
    end
    cfg_out_ready = 1'b1;
    step();
  endtask

  task automatic take_packet();
    int taken_edge;
    take_beat(taken_edge);
    take_beat(taken_edge);
  endtask

  // Every beat taken until the ticket's response is in
  task automatic serve_until(input int ticket);
    int limit;
    limit = cycle + 6000;
    while (ticket_state[ticket] < 2) begin
      if (cycle > limit) begin
        fail($sformatf("no response to the request for address %h within 6000 cycles", ticket_address[ticket]));
        end_run();
      end
      if (cfg_out_valid === 1'b1) begin
        cfg_out_ready = 1'b1;
      end
      step();
    end
  endtask

  task automatic serve_for(input int cycles);
    repeat (cycles) begin
      if (cfg_out_valid === 1'b1) begin
        cfg_out_ready = 1'b1;
      end
      step();
    end
  endtask

  task automatic serve_read(input int address, output logic [31:0] value);
    int ticket;
    ticket = request_read(address);
    serve_until(ticket);
    value = ticket_data[ticket];
  endtask

  task automatic serve_write(input int address, input logic [31:0] written, output logic [31:0] response);
    int ticket;
    ticket = request_write(address, written);
    serve_until(ticket);
    response = ticket_data[ticket];
  endtask

  // With no request open cfg_in_ready is high every other cycle
  function automatic bit ready_at(input int target);
    return ((target - cycle - 1) % 2 == 0) == (cfg_in_ready === 1'b1);
  endfunction

  // Each request answered at once moves the phase of cfg_in_ready by one edge, so reads of ID bring it onto the
  // target edge.
  task automatic align_ready(input int target);
    int ticket;
    for (int attempt = 0; attempt < 3 && !ready_at(target); attempt++) begin
      ticket = request_read(ADDR_ID);
      serve_until(ticket);
    end
    if (!ready_at(target)) begin
      fail($sformatf("bench: cfg_in_ready could not be aligned on edge %0d", target));
    end
  endtask

  function automatic int place_read(input int address, input int target);
    if (!ready_at(target) || target < cycle + 2) begin
      fail($sformatf("bench: a read cannot be placed at edge %0d", target));
    end
    return request_read(address, 2'b01, 14'd0, target);
  endfunction

  function automatic int place_write(input int address, input logic [31:0] written, input int target);
    if (!ready_at(target) || target < cycle + 4) begin
      fail($sformatf("bench: a write cannot be placed at edge %0d", target));
    end
    return request_write(address, written, 14'd0, target);
  endfunction

  task automatic wait_edge(input int target);
    while (cycle < target) begin
      step();
    end
  endtask

  function automatic logic [31:0] control_value(input bit enable, input int mode, input bit start);
    return {23'd0, enable, 4'(mode), 3'd0, start};
  endfunction

  function automatic int grid_offset(input int result_edge);
    return ((result_edge - reset_release_edge - SENSOR_CLOCK_FIRST - SENSOR_START_TO_RESULT) % 8 + 8) % 8;
  endfunction

  // A start placed so that SENSOR_RESULT takes its result at the given edge, which must be a result edge
  function automatic int aim_start(input int result_edge, input int mode, input bit enable);
    int arrival;
    arrival = result_edge - SENSOR_START_TO_RESULT;
    if (grid_offset(result_edge) != 0) begin
      fail($sformatf("bench: edge %0d is not one at which a result can be taken", result_edge));
    end
    for (int p = arrival - 4; p >= arrival - 11; p--) begin
      if (p >= cycle + 4 && ready_at(p)) begin
        return request_write(ADDR_SENSOR_CONTROL, control_value(enable, mode, 1'b1), 14'd0, p);
      end
    end
    fail($sformatf("bench: no edge left for a start whose result is taken at edge %0d", result_edge));
    return -1;
  endfunction

  // A start at the next edge with cfg_in_ready high, its response taken, and the edge R of its result
  task automatic start_conversion(input int mode, input bit enable, output int result_edge);
    int p;
    int ticket;
    p = ready_at(cycle + 4) ? cycle + 4 : cycle + 5;
    ticket = request_write(ADDR_SENSOR_CONTROL, control_value(enable, mode, 1'b1), 14'd0, p);
    result_edge = result_edge_for(p);
    serve_until(ticket);
    check(ticket_data[ticket][31] == 1'b0, $sformatf("start at edge %0d refused: %h", p, ticket_data[ticket]));
  endtask

  // Rows held back so that an event anchored on a row with the given latency enters at an edge where a result can
  // be taken. Rows run without gaps from the next edge.
  task automatic align_row_event(input int row, input int latency, output int enter_edge);
    int shift;
    enter_edge = cycle + 2 + (row - rows_in) + latency;
    shift = (8 - grid_offset(enter_edge)) % 8;
    if (shift > 0) begin
      hold_rows(shift);
    end
    enter_edge += shift;
    if (row < rows_in) begin
      fail($sformatf("bench: row %0d was taken before the rows were aligned", row));
    end
  endtask

  task automatic hold_rows(input int cycles);
    rx_hold = 1'b1;
    step(cycles);
    rx_hold = 1'b0;
  endtask

  function automatic bit event_before(input int edge_number, input int first, input int second);
    int first_index;
    int second_index;
    first_index = -1;
    second_index = -1;
    foreach (queue_log[i]) begin
      if (queue_log[i].edge_number == edge_number && queue_log[i].code == first) begin
        first_index = i;
      end
      if (queue_log[i].edge_number == edge_number && queue_log[i].code == second) begin
        second_index = i;
      end
    end
    return first_index >= 0 && second_index > first_index;
  endfunction

  task automatic wait_locked();
    int limit;
    limit = cycle + 4000;
    while (!locked_active) begin
      if (cycle > limit) begin
        fail("tx_lock did not rise within 4000 cycles");
        end_run();
      end
      step();
    end
  endtask

  // SENSOR EVENTS
  task automatic expect_sensor_events(input int count, input int seen_before, input string what);
    check(sensor_events_seen - seen_before == count, $sformatf("%s: %0d sensor events, expected %0d", what,
                                                               sensor_events_seen - seen_before, count));
  endtask

  // Start of a conversion, a write of the enable only at P = R - lead, and whether the result forms an event
  task automatic enable_around_result(input bit old_enable, input bit new_enable, input int lead, input int temperature,
                                      input int droop, input bit replaces_unread = 1'b0);
    int result_edge;
    int ticket;
    int events_before;
    logic [31:0] value;
    set_sensor_values(temperature, droop);
    start_conversion(6, old_enable, result_edge);
    align_ready(result_edge - lead);
    events_before = sensor_events_seen;
    ticket = place_write(ADDR_SENSOR_CONTROL, control_value(new_enable, 6, 1'b0), result_edge - lead);
    serve_until(ticket);
    check(ticket_data_edge[ticket] == result_edge - lead, "bench: enable write not at its edge");
    check(ticket_data[ticket][8] == new_enable && ticket_data[ticket][31] == 1'b0,
          $sformatf("enable write at R - %0d: response %h", lead, ticket_data[ticket]));
    wait_edge(result_edge + 12);
    serve_for(12);
    expect_sensor_events(int'((lead == 1) ? old_enable : new_enable), events_before,
                         $sformatf("enable %0d to %0d written at R - %0d", old_enable, new_enable, lead));
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT after the enable write", value,
                {1'b1, replaces_unread, 12'd0, 8'(droop), 10'(temperature + 6)});
  endtask

  task automatic test_sensor_events();
    logic [31:0] value;
    int ticket;
    int result_edge;
    int events_before;
    int first_edge;
    int enter_edges [3];
    int loss_row_number;
    watchdog_cycles = SEARCH_ROWS + 16000;
    exact_port = 1'b1;
    cfg_ready_hold = 1'b1;
    start_code_stream(choose_phase());
    set_sensor_values(412, 77);

    // ENABLE WHILE rst_n KEEPS THE INTERFACE IN RESET
    ticket = request_read(ADDR_SENSOR_CONTROL);
    serve_until(ticket);
    check(ticket_take_edge[ticket] == reset_release_edge + 1, "the first request after rst_n was not taken at once");
    check_value("SENSOR_CONTROL after rst_n", ticket_data[ticket], 32'h0000_0004);
    serve_write(ADDR_SENSOR_CONTROL, control_value(1'b1, 3, 1'b0), value);
    check_value("enable written with start 0 in reset", value, 32'h0000_0134);
    serve_write(ADDR_SENSOR_CONTROL, control_value(1'b0, 5, 1'b1), value);
    check(value[31] && !value[8] && value[7:4] == 4'd5, $sformatf("start in reset clearing the enable: %h", value));
    align_ready(reset_release_edge + 61);
    ticket = place_write(ADDR_SENSOR_CONTROL, control_value(1'b1, 7, 1'b1), reset_release_edge + 61);
    serve_until(ticket);
    check(ticket_data[ticket][31] && ticket_data[ticket][8],
          $sformatf("start at E + 61 not refused or enable not set: %h", ticket_data[ticket]));
    serve_read(ADDR_SENSOR_CONTROL, value);
    check_value("SENSOR_CONTROL read back after the refused start", value, 32'h0000_0170);

    // AN EVENT PER RESULT WHILE ENABLED
    events_before = sensor_events_seen;
    set_sensor_values(530, 201);
    start_conversion(9, 1'b1, result_edge);
    wait_edge(result_edge + 1);
    serve_for(8);
    expect_sensor_events(1, events_before, "enabled conversion");
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT after its event", value, {1'b1, 13'd0, 8'd201, 10'd539});
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT read again", value, {14'd0, 8'd201, 10'd539});

    // A START REFUSED FOR BUSY CLEARS THE ENABLE
    events_before = sensor_events_seen;
    set_sensor_values(17, 3);
    start_conversion(2, 1'b1, result_edge);
    serve_write(ADDR_SENSOR_CONTROL, control_value(1'b0, 2, 1'b1), value);
    check(value[31] && value[1] && !value[8], $sformatf("start while busy: %h", value));
    wait_edge(result_edge + 20);
    serve_for(4);
    expect_sensor_events(0, events_before, "conversion with the enable cleared by a refused start");
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT without an event", value, {1'b1, 13'd0, 8'd3, 10'd19});

    // BUSY UP TO R - 2, AND A START'S RESPONSE WAITING FROM P + 7
    set_sensor_values(50, 5);
    start_conversion(3, 1'b0, result_edge);
    align_ready(result_edge - 2);
    ticket = place_write(ADDR_SENSOR_CONTROL, control_value(1'b0, 3, 1'b1), result_edge - 2);
    serve_until(ticket);
    check(ticket_data[ticket][31], $sformatf("start at R - 2 not refused: %h", ticket_data[ticket]));
    start_conversion(3, 1'b1, result_edge);
    align_ready(result_edge - 1);
    events_before = sensor_events_seen;
    ticket = place_write(ADDR_SENSOR_CONTROL, control_value(1'b1, 3, 1'b1), result_edge - 1);
    serve_until(ticket);
    check(!ticket_data[ticket][31], $sformatf("start at R - 1 refused: %h", ticket_data[ticket]));
    check(sensor_events_seen == events_before + 1, "the event of P + 1 did not go ahead of the start's response");
    result_edge = result_edge_for(result_edge - 1);
    align_ready(result_edge - 2);
    ticket = place_read(ADDR_SENSOR_CONTROL, result_edge - 2);
    serve_until(ticket);
    check(ticket_data[ticket][1], "SENSOR_CONTROL read at R - 2 does not show busy");
    start_conversion(3, 1'b0, result_edge);
    align_ready(result_edge - 1);
    ticket = place_read(ADDR_SENSOR_CONTROL, result_edge - 1);
    serve_until(ticket);
    check(!ticket_data[ticket][1], "SENSOR_CONTROL read at R - 1 shows busy");

    // THE ENABLE WRITTEN AT P = R - 1 AND R - 2
    // The results of the busy checks were not read, so the first result here replaces one.
    enable_around_result(1'b0, 1'b1, 1, 100, 10, 1'b1);
    enable_around_result(1'b1, 1'b0, 1, 200, 20);
    enable_around_result(1'b0, 1'b1, 2, 300, 30);
    enable_around_result(1'b1, 1'b0, 2, 400, 40);

    // A RESPONSE THAT STARTS WAITING AT THE EDGE OF A RESULT GOES FIRST
    set_sensor_values(611, 61);
    start_conversion(1, 1'b1, result_edge);
    wait_edge(result_edge + 1);
    serve_for(8);
    set_sensor_values(622, 62);
    start_conversion(1, 1'b1, result_edge);
    align_ready(result_edge - 1);
    events_before = sensor_events_seen;
    ticket = place_read(ADDR_SENSOR_RESULT, result_edge - 1);
    serve_until(ticket);
    check_value("SENSOR_RESULT read at R - 1", ticket_data[ticket], {1'b1, 13'd0, 8'd61, 10'd612});
    check(sensor_events_seen == events_before, "the event of edge R went ahead of the response waiting from R");
    serve_for(8);
    expect_sensor_events(1, events_before, "event behind the response");
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT after a result at P + 1 of a read", value, {1'b1, 13'd0, 8'd62, 10'd623});

    // ONE EDGE EARLIER THE EVENT GOES FIRST
    set_sensor_values(633, 63);
    start_conversion(1, 1'b1, result_edge);
    align_ready(result_edge);
    events_before = sensor_events_seen;
    ticket = place_read(ADDR_SENSOR_RESULT, result_edge);
    serve_until(ticket);
    check(sensor_events_seen == events_before + 1, "the response waiting from R + 1 went ahead of the event of R");
    check_value("SENSOR_RESULT read at R", ticket_data[ticket], {1'b1, 13'd0, 8'd63, 10'd634});
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT read after R", value, {14'd0, 8'd63, 10'd634});

    // rst_n WITH ONE SENSOR EVENT IN PROGRESS AND ONE QUEUED
    events_before = sensor_events_seen;
    set_sensor_values(701, 71);
    start_conversion(4, 1'b1, result_edge);
    wait_edge(result_edge + 1);
    take_beat(first_edge);
    check(first_edge == result_edge + 2, $sformatf("sensor event header taken at edge %0d, result at %0d", first_edge,
                                                   result_edge));
    set_sensor_values(702, 72);
    ticket = aim_start(result_edge + 80, 4, 1'b1);
    while (ticket_data_edge[ticket] < 0) begin
      step();
    end
    wait_edge(result_edge + 80 + 3);
    check(queue_used == 2 && events_waiting.size() == 1, "bench: the second sensor event is not queued");
    pulse_resets(4, 0);
    step(6);
    check(ticket_state[ticket] == 3, "the start response waiting behind the cut packet was not dropped");
    first_edge = reset_release_edge;
    serve_read(ADDR_SENSOR_CONTROL, value);
    check_value("SENSOR_CONTROL after rst_n with the enable set", value, 32'h0000_0004);
    set_sensor_values(300, 40);
    align_ready(first_edge + 62);
    ticket = place_write(ADDR_SENSOR_CONTROL, control_value(1'b0, 8, 1'b1), first_edge + 62);
    serve_until(ticket);
    check(ticket_data[ticket][31] == 1'b0 && ticket_data[ticket][8] == 1'b0,
          $sformatf("start at E + 62 after rst_n: %h", ticket_data[ticket]));
    check(sensor_events_seen == events_before, "a packet cut by rst_n was sent again");

    // SEARCH END AND SENSOR EVENT AT ONE EDGE WITH FOUR FREE ENTRIES
    serve_write(ADDR_LOSS_THRESHOLD, 32'd255, value);
    serve_write(ADDR_LOSS_COUNT, 32'd0, value);
    serve_write(ADDR_SENSOR_CONTROL, control_value(1'b1, 8, 1'b0), value);
    while (!search_active) begin
      step();
    end
    wait_rows(search_end_row - 300);
    align_row_event(search_end_row, SEARCH_END_ENTRY, enter_edges[0]);
    set_sensor_values(810, 81);
    ticket = aim_start(enter_edges[0], 0, 1'b1);
    serve_until(ticket);
    wait_rows(search_end_row + 1);
    align_row_event(confirm_first_row + 767, LOCK_AFTER_BLOCK_C, enter_edges[1]);
    wait_edge(enter_edges[0] + 2);
    check(queue_formed(enter_edges[0], EVENT_SEARCH_END), $sformatf("search end did not enter at edge %0d",
                                                                    enter_edges[0]));
    check(event_before(enter_edges[0], EVENT_SEARCH_END, EVENT_SENSOR),
          "search end and sensor event at one edge with four free entries did not both enter, search end first");

    // LOCK AND SENSOR EVENT WITH EXACTLY TWO FREE
    set_sensor_values(820, 82);
    ticket = aim_start(enter_edges[1], 0, 1'b1);
    while (ticket_data_edge[ticket] < 0) begin
      step();
    end
    wait_edge(enter_edges[1] + 1);
    check(queue_formed(enter_edges[1], EVENT_LOCK), $sformatf("lock event did not enter at edge %0d (entered at %0d)",
                                                              enter_edges[1], lock_event_edge));
    check(event_before(enter_edges[1], EVENT_LOCK, EVENT_SENSOR),
          "lock and sensor event at one edge with two free entries did not both enter, lock first");
    check(queue_used == 4, $sformatf("bench: %0d entries held after the lock", queue_used));

    // LOSS AND SENSOR EVENT WITH ONE FREE
    wait_locked();
    loss_row_number = locked_first_row + 256 + 254;
    lower_pair_score(locked_first_row + 256, 1);
    wait_rows(loss_row_number - 200);
    align_row_event(loss_row_number, LOSS_AFTER_ROW, enter_edges[2]);
    take_packet();
    serve_until(ticket);
    set_sensor_values(830, 83);
    ticket = aim_start(enter_edges[2], 0, 1'b1);
    while (ticket_data_edge[ticket] < 0) begin
      step();
    end
    wait_edge(enter_edges[2] + 1);
    check(queue_formed(enter_edges[2], EVENT_LOSS), $sformatf("loss event did not enter at edge %0d (entered at %0d)",
                                                              enter_edges[2], loss_event_edge));
    check(queue_entered(enter_edges[2], EVENT_LOSS) && queue_formed(enter_edges[2], EVENT_SENSOR)
          && !queue_entered(enter_edges[2], EVENT_SENSOR),
          "loss and sensor event at one edge with one free entry: not loss entered and sensor event dropped");
    check(status_lost, "bench: STATUS bit 2 not set by the drop");

    // THE DROPPED RESULT STILL SETS SENSOR_RESULT BIT 31
    take_packet();
    serve_until(ticket);
    ticket = request_read(ADDR_SENSOR_RESULT);
    serve_until(ticket);
    // The two results before it were not read
    check_value("SENSOR_RESULT of a result whose event was dropped", ticket_data[ticket],
                {2'b11, 12'd0, 8'd83, 10'd830});

    // rst_n WITH A PACKET IN PROGRESS AND STATUS BIT 2 SET
    events_before = sensor_events_seen;
    take_beat(first_edge);
    check(out_in_packet && out_is_event && out_header[27:24] == 4'(EVENT_SENSOR),
          "bench: the packet cut by rst_n is not a sensor event");
    step(3);
    pulse_resets(4, 0);
    step(6);
    first_edge = reset_release_edge;
    serve_for(60);
    align_ready(first_edge + 65);
    ticket = place_read(ADDR_SENSOR_CONTROL, first_edge + 65);
    serve_until(ticket);
    check_value("SENSOR_CONTROL at E + 65 after rst_n", ticket_data[ticket], 32'd0);
    serve_read(ADDR_STATUS, value);
    check_value("STATUS after rst_n cleared bit 2", value, 32'd0);
    check(sensor_events_seen == events_before, "a packet cut by rst_n was sent again");
    check(request_queue.size() == 0 && response_queue.size() == 0, "requests left without a response");
  endtask

  // FULL EVENT QUEUE
  task automatic test_event_queue();
    logic [31:0] value;
    int ticket;
    int result_edge;
    int events_before;
    int taken_edge;
    int reset_edge;
    int target;
    int lock_target;
    int loss_row_number;
    int offsets [4] = '{0, 1, 2, 30};
    watchdog_cycles = 2 * SEARCH_ROWS + 14000;
    exact_port = 1'b1;
    cfg_ready_hold = 1'b1;
    start_code_stream(choose_phase());

    // SENSOR_CONTROL BIT 2 UP TO E + 64
    // E is known only once the power-on reset has ended.
    while (reset_release_edge < 0) begin
      step();
    end
    align_ready(reset_release_edge + 64);
    ticket = place_read(ADDR_SENSOR_CONTROL, reset_release_edge + 64);
    serve_until(ticket);
    check_value("SENSOR_CONTROL at E + 64", ticket_data[ticket], 32'h0000_0004);
    serve_write(ADDR_SENSOR_CONTROL, control_value(1'b1, 0, 1'b0), value);

    // sensor_rst_n WITH ONE SENSOR EVENT IN PROGRESS AND ONE QUEUED
    events_before = sensor_events_seen;
    set_sensor_values(901, 91);
    start_conversion(11, 1'b1, result_edge);
    wait_edge(result_edge + 1);
    take_beat(taken_edge);
    set_sensor_values(902, 92);
    ticket = aim_start(result_edge + 80, 12, 1'b1);
    while (ticket_data_edge[ticket] < 0) begin
      step();
    end
    wait_edge(result_edge + 80 + 2);
    check(queue_used == 2 && events_waiting.size() == 1, "bench: the second sensor event is not queued");
    set_sensor_values(999, 99);
    pulse_resets(0, 64);
    step(12);
    take_beat(taken_edge);
    serve_until(ticket);
    take_packet();
    expect_sensor_events(2, events_before, "sensor events across sensor_rst_n");
    serve_write(ADDR_SENSOR_CONTROL, control_value(1'b0, 4, 1'b1), value);
    check(value[31] && value[2] && !value[8], $sformatf("start in sensor_rst_n clearing the enable: %h", value));
    serve_write(ADDR_SENSOR_CONTROL, control_value(1'b1, 4, 1'b0), value);
    check(value[8] && value[2], $sformatf("enable written in sensor_rst_n: %h", value));
    wait_edge(sensor_reset_first_edge + 66);
    serve_read(ADDR_SENSOR_CONTROL, value);
    check_value("SENSOR_CONTROL after sensor_rst_n", value, 32'h0000_0140);
    serve_read(ADDR_STATUS, value);
    check(value[2] == 1'b0, "sensor_rst_n set STATUS bit 2");

    // RESULTS AT X, X + 1, X + 2 AND LATER
    foreach (offsets[i]) begin
      events_before = sensor_events_seen;
      set_sensor_values(100 + i, 10 + i);
      start_conversion(5, 1'b1, result_edge);
      reset_edge = result_edge - offsets[i];
      target = reset_edge + 1 + offsets[i];
      wait_edge(reset_edge - 16);
      align_ready(target);
      wait_edge(reset_edge - 2);
      pulse_resets(0, 64);
      if (offsets[i] <= 1) begin
        ticket = place_read(ADDR_SENSOR_RESULT, target);
        serve_until(ticket);
        check_value($sformatf("SENSOR_RESULT at X + %0d, result at X + %0d", target - reset_edge, offsets[i]),
                    ticket_data[ticket], (offsets[i] == 0) ? {1'b1, 13'd0, 8'(10 + i), 10'(105 + i)} : 32'd0);
      end
      wait_edge(reset_edge + 70);
      serve_for(8);
      expect_sensor_events((offsets[i] <= 1) ? 1 : 0, events_before,
                           $sformatf("result at X + %0d", offsets[i]));
      serve_read(ADDR_SENSOR_RESULT, value);
      check_value($sformatf("SENSOR_RESULT after a reset at R - %0d", offsets[i]), value, 32'd0);
      serve_read(ADDR_STATUS, value);
      check(value[2] == 1'b0, "a result dropped by sensor_rst_n set STATUS bit 2");
      serve_read(ADDR_SENSOR_CONTROL, value);
      check_value("SENSOR_CONTROL kept through sensor_rst_n", value, 32'h0000_0150);
    end

    // FOUR ENTRIES HELD BY A SENSOR EVENT, SEARCH END, LOCK AND LOSS
    serve_write(ADDR_LOSS_THRESHOLD, 32'd255, value);
    serve_write(ADDR_LOSS_COUNT, 32'd0, value);
    set_sensor_values(450, 45);
    start_conversion(0, 1'b1, result_edge);
    wait_edge(result_edge + 2);
    check(queue_used == 1 && packet_kind == 2, "bench: the first held event is not in progress");
    wait_rows(search_end_row + 1);
    wait_locked();
    loss_row_number = locked_first_row + 256 + 254;
    lower_pair_score(locked_first_row + 256, 1);
    wait_rows(loss_row_number + 20);
    check(queue_used == 4, $sformatf("bench: %0d entries held after search end, lock and loss", queue_used));

    // SEARCH END AND SENSOR EVENT WITH NONE FREE, AN ENTRY FREED AT THAT EDGE INCLUDED
    // The start for the search end follows a conversion whose result enters first, so that the queue is full again
    // when the search end comes. A beat waiting on cfg_out is offered every other cycle, so the edges of the data
    // beats taken below follow from the packets before them, and rows are held for one cycle where needed.
    while (!search_active) begin
      step();
    end
    wait_rows(search_end_row - 600);
    align_row_event(search_end_row, SEARCH_END_ENTRY, target);
    set_sensor_values(460, 46);
    ticket = aim_start(target - 72, 0, 1'b1);
    while (ticket_data_edge[ticket] < 0) begin
      step();
    end
    wait_edge(ticket_data_edge[ticket] + 8);
    take_packet();
    serve_until(ticket);
    set_sensor_values(470, 47);
    ticket = place_write(ADDR_SENSOR_CONTROL, control_value(1'b1, 0, 1'b1), target - 73);
    check(result_edge_for(target - 73) == target, "bench: the chained start does not meet the search end");
    take_beat(taken_edge);
    wait_rows(search_end_row + 1);
    lock_target = cycle + 2 + (confirm_first_row + 767 - rows_in) + LOCK_AFTER_BLOCK_C;
    if ((lock_target - 1 - target) % 2 != 0) begin
      hold_rows(1);
      lock_target++;
    end
    take_beat_at(target);
    step();
    check(queue_formed(target, EVENT_SEARCH_END) && queue_formed(target, EVENT_SENSOR)
          && !queue_entered(target, EVENT_SEARCH_END) && !queue_entered(target, EVENT_SENSOR),
          $sformatf("search end and sensor event at edge %0d with no free entry were not both dropped", target));
    check(status_lost, "bench: STATUS bit 2 not set by the drops");

    // THE ENTRY FREED AT D IS FREE FOR THE LOCK EVENT AT D + 1
    serve_until(ticket);
    take_beat(taken_edge);
    set_sensor_values(480, 48);
    ticket = request_write(ADDR_SENSOR_CONTROL, control_value(1'b1, 0, 1'b1));
    while (events_waiting.size() < 3) begin
      step();
    end
    check(queue_used == 4, $sformatf("bench: %0d entries held before the lock", queue_used));
    take_beat_at(lock_target - 1);
    step();
    check(queue_entered(lock_target, EVENT_LOCK), $sformatf("lock event at D + 1 = %0d did not enter (entered at %0d)",
                                                            lock_target, lock_event_edge));

    // A DROP AT P + 1 OF A STATUS READ LEAVES BIT 2 SET
    wait_locked();
    loss_row_number = locked_first_row + 256 + 254;
    lower_pair_score(locked_first_row + 256, 1);
    target = cycle + 2 + (loss_row_number - rows_in) + LOSS_AFTER_ROW;
    if ((target - lock_target - 1) % 2 != 0) begin
      hold_rows(1);
      target++;
    end
    serve_until(ticket);
    ticket = place_read(ADDR_STATUS, target - 1);
    take_beat(taken_edge);
    take_beat_at(target);
    step();
    check(queue_formed(target, EVENT_LOSS) && !queue_entered(target, EVENT_LOSS),
          $sformatf("loss event at edge %0d with no free entry was not dropped (entered at %0d)", target,
                    loss_event_edge));
    serve_until(ticket);
    check(ticket_data[ticket][2] == 1'b1, "STATUS read before the drop does not show the earlier drops");
    check(ticket_data[ticket][31:24] == 8'd2,
          $sformatf("STATUS counts %0d searches, expected 2 with the dropped search end", ticket_data[ticket][31:24]));
    check(status_lost, "a drop at P + 1 of a STATUS read did not leave bit 2 set");

    // DRAIN, THEN BIT 2 UNTIL A READ CLEARS IT
    serve_for(60);
    check(queue_used == 0 && events_waiting.size() == 0, "bench: events left in the queue");
    serve_read(ADDR_STATUS, value);
    check(value[2] == 1'b1, "STATUS bit 2 lost by the read at the edge of a drop");
    serve_read(ADDR_STATUS, value);
    check(value[2] == 1'b0, "STATUS bit 2 not cleared by a read");
    check(request_queue.size() == 0 && response_queue.size() == 0, "requests left without a response");
  endtask

  // SENSOR_RESULT BIT 30
  function automatic logic [31:0] result_word(input bit fresh, input bit overrun, input logic [17:0] codes);
    return {fresh, overrun, 12'd0, codes};
  endfunction

  // A conversion with random codes and mode, its start answered. Returns R and the codes it takes.
  task automatic convert(output int result_edge, output logic [17:0] codes, input bit enable = 1'b0);
    int mode;
    int temperature;
    int droop;
    mode = $urandom_range(0, 15);
    temperature = $urandom_range(0, 1008);
    droop = $urandom_range(0, 255);
    set_sensor_values(temperature, droop);
    start_conversion(mode, enable, result_edge);
    codes = {8'(droop), 10'(temperature + mode)};
  endtask

  // Two results, the second taken while the first is unread
  task automatic overrun_pair(output logic [17:0] codes);
    int result_edge;
    logic [17:0] first;
    convert(result_edge, first);
    wait_edge(result_edge + 1);
    convert(result_edge, codes);
    wait_edge(result_edge + 1);
  endtask

  task automatic check_result_read(input int ticket, input int target, input logic [31:0] expected, input string what);
    serve_until(ticket);
    check((ticket_write[ticket] ? ticket_data_edge[ticket] : ticket_take_edge[ticket]) == target,
          $sformatf("bench: %s not taken at edge %0d", what, target));
    check_value(what, ticket_data[ticket], expected);
  endtask

  task automatic test_overrun();
    logic [31:0] value;
    int ticket;
    int result_edge;
    int reset_edge;
    int target;
    logic [17:0] earlier;
    logic [17:0] codes;
    int leads [3] = '{2, 1, 0};
    // Result and read edges after X of sensor_rst_n, and whether the earlier result is read first
    int reset_results [5] = '{0, 1, 0, 1, 2};
    int reset_reads [5] = '{0, 1, 1, 2, 1};
    bit reset_earlier_read [5] = '{0, 0, 1, 0, 0};
    watchdog_cycles = 12000;
    exact_port = 1'b1;
    cfg_ready_hold = 1'b1;
    stream_kind = STREAM_RANDOM;

    // FIRST ACCEPTED READ AFTER THE POWER-ON RESET
    ticket = request_read(ADDR_SENSOR_RESULT);
    while (reset_release_edge < 0) begin
      step();
    end
    check_result_read(ticket, reset_release_edge + 1, 32'd0, "SENSOR_RESULT at E + 1 of the power-on reset");
    wait_edge(reset_release_edge + SENSOR_CORE_RESET + 2);

    // A RESULT WITH BIT 31 CLEAR, THEN ONE THAT REPLACES IT UNREAD
    convert(result_edge, codes);
    wait_edge(result_edge + 1);
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT of a first result", value, result_word(1'b1, 1'b0, codes));
    overrun_pair(codes);
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT after an unread result was replaced", value, result_word(1'b1, 1'b1, codes));
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT read after the overrun", value, result_word(1'b0, 1'b0, codes));

    // A SECOND OVERWRITE
    overrun_pair(codes);
    convert(result_edge, codes);
    wait_edge(result_edge + 1);
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT after two unread results were replaced", value, result_word(1'b1, 1'b1, codes));
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT read after the second overwrite", value, result_word(1'b0, 1'b0, codes));

    // A RESULT AT P + 2, P + 1 AND P OF A READ THAT CLEARS BIT 30
    foreach (leads[i]) begin
      overrun_pair(earlier);
      convert(result_edge, codes);
      target = result_edge - leads[i];
      align_ready(target);
      ticket = place_read(ADDR_SENSOR_RESULT, target);
      check_result_read(ticket, target, result_word(1'b1, 1'b1, (leads[i] == 0) ? codes : earlier),
                        $sformatf("SENSOR_RESULT read at R - %0d with bit 30 set", leads[i]));
      serve_read(ADDR_SENSOR_RESULT, value);
      check_value($sformatf("SENSOR_RESULT after a result at P + %0d of the clearing read", leads[i]), value,
                  result_word(leads[i] != 0, 1'b0, codes));
      serve_read(ADDR_SENSOR_RESULT, value);
      check_value($sformatf("SENSOR_RESULT read again after a result at P + %0d", leads[i]), value,
                  result_word(1'b0, 1'b0, codes));
    end

    // WRITES OF SENSOR_RESULT CLEAR NEITHER BIT
    overrun_pair(codes);
    serve_write(ADDR_SENSOR_RESULT, 32'hffff_ffff, value);
    check_value("write response of SENSOR_RESULT with bit 30 set", value, result_word(1'b1, 1'b1, codes));
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT after a write", value, result_word(1'b1, 1'b1, codes));
    serve_write(ADDR_SENSOR_RESULT, 32'h0000_0000, value);
    check_value("write response of SENSOR_RESULT after the read", value, result_word(1'b0, 1'b0, codes));
    convert(result_edge, earlier);
    wait_edge(result_edge + 1);
    convert(result_edge, codes);
    align_ready(result_edge - 1);
    ticket = place_write(ADDR_SENSOR_RESULT, 32'hc000_0000, result_edge - 1);
    check_result_read(ticket, result_edge - 1, result_word(1'b1, 1'b0, earlier),
                      "write response of SENSOR_RESULT at R - 1");
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT after a result at P + 1 of a write", value, result_word(1'b1, 1'b1, codes));
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT read after the writes", value, result_word(1'b0, 1'b0, codes));

    // RESULTS AT X, X + 1 AND X + 2 OF sensor_rst_n, AND THE FIRST READ AT Y
    foreach (reset_results[i]) begin
      convert(result_edge, earlier);
      wait_edge(result_edge + 1);
      if (reset_earlier_read[i]) begin
        serve_read(ADDR_SENSOR_RESULT, value);
        check_value("SENSOR_RESULT before sensor_rst_n", value, result_word(1'b1, 1'b0, earlier));
      end
      convert(result_edge, codes);
      reset_edge = result_edge - reset_results[i];
      target = reset_edge + reset_reads[i];
      wait_edge(reset_edge - 16);
      align_ready(target);
      wait_edge(reset_edge - 2);
      pulse_resets(0, 64);
      ticket = place_read(ADDR_SENSOR_RESULT, target);
      if (reset_results[i] == 2) begin
        value = result_word(1'b1, 1'b0, earlier);
      end else if (reset_reads[i] == 2) begin
        value = 32'd0;
      end else begin
        value = result_word(1'b1, !reset_earlier_read[i], codes);
      end
      check_result_read(ticket, target, value, $sformatf("SENSOR_RESULT at X + %0d, result at X + %0d", reset_reads[i],
                                                         reset_results[i]));
      check(sensor_reset_first_edge == reset_edge, "bench: sensor_rst_n not at the aimed edge");
      target = reset_edge + 64;
      wait_edge(target - 16);
      align_ready(target);
      ticket = place_read(ADDR_SENSOR_RESULT, target);
      check_result_read(ticket, target, 32'd0, "SENSOR_RESULT at Y, the first edge after sensor_rst_n");
      convert(result_edge, codes);
      wait_edge(result_edge + 1);
      serve_read(ADDR_SENSOR_RESULT, value);
      check_value("SENSOR_RESULT of the first result after sensor_rst_n", value, result_word(1'b1, 1'b0, codes));
    end

    // rst_n WITH BIT 30 SET
    overrun_pair(codes);
    pulse_resets(4, 0);
    step(2);
    ticket = request_read(ADDR_SENSOR_RESULT);
    while (reset_release_edge < 0) begin
      step();
    end
    check_result_read(ticket, reset_release_edge + 1, 32'd0, "SENSOR_RESULT at E + 1 after rst_n with bit 30 set");
    wait_edge(reset_release_edge + SENSOR_CORE_RESET + 2);
    convert(result_edge, codes);
    wait_edge(result_edge + 1);
    serve_read(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT of the first result after rst_n", value, result_word(1'b1, 1'b0, codes));
    check(request_queue.size() == 0 && response_queue.size() == 0, "requests left without a response");
  endtask

  // SEARCH COUNT
  // Edge T of the running search's end, for rows at full rate from the next edge
  task automatic aim_search_end(output int enter_edge);
    while (!search_active) begin
      step();
    end
    wait_rows(search_end_row - 200);
    enter_edge = cycle + 2 + (search_end_row - rows_in) + SEARCH_END_ENTRY;
  endtask

  task automatic check_count(input int searches, input string what);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    check_value(what, value & 32'hff00_0000, 32'(searches) << 24);
  endtask

  task automatic count_read_at(input int target, input int searches, input string what);
    int ticket;
    align_ready(target);
    ticket = place_read(ADDR_STATUS, target);
    wait_ticket(ticket);
    check(ticket_take_edge[ticket] == target, $sformatf("bench: %s not taken at edge %0d", what, target));
    check_value(what, ticket_data[ticket] & 32'hff00_0000, 32'(searches) << 24);
  endtask

  task automatic clear_at(input int target, input logic [31:0] written);
    int ticket;
    align_ready(target);
    ticket = place_write(ADDR_CONTROL, written, target);
    wait_ticket(ticket);
    check(ticket_data_edge[ticket] == target, $sformatf("bench: CONTROL write not taken at edge %0d", target));
    check_value("write response of CONTROL", ticket_data[ticket], 32'd0);
  endtask

  task automatic test_count_clear();
    logic [31:0] value;
    int ticket;
    int enter_edge;
    int searches;
    int distances [4] = '{1, 2, 3, 4};
    watchdog_cycles = 14 * (SEARCH_ROWS + RESTART_ROWS) + 20000;
    start_marked_stream();

    // FIRST ACCEPTED READ AFTER THE POWER-ON RESET
    ticket = request_read(ADDR_STATUS);
    wait_ticket(ticket);
    check(ticket_take_edge[ticket] == reset_release_edge + 1, "the first STATUS read was not taken at E + 1");
    check_value("STATUS at E + 1 of the power-on reset", ticket_data[ticket], 32'd0);
    read_register(ADDR_CONTROL, value);
    check_value("CONTROL after reset", value, 32'd0);

    // A SEARCH COUNTS FROM T - 1
    aim_search_end(enter_edge);
    count_read_at(enter_edge - 2, 0, "count at T - 2 of the first search");
    wait_edge(enter_edge + 1);
    check(last_search_entry == enter_edge, $sformatf("bench: search end aimed at %0d, modelled at %0d", enter_edge,
                                                     last_search_entry));
    check_count(1, "count after the first search");
    check_score_pages(SPACING);
    read_all_scores(1'b0);
    aim_search_end(enter_edge);
    count_read_at(enter_edge - 1, 2, "count at T - 1 of the second search");
    searches = 2;

    // CLEARS WITH THE SEARCH END AT P + 1 TO P + 4
    // A search ends between the clears, so every clear meets a count above 0.
    foreach (distances[i]) begin
      if (i > 0) begin
        aim_search_end(enter_edge);
        count_read_at(enter_edge - 1 - i % 2, searches + (i + 1) % 2,
                      $sformatf("count at T - %0d of the first search after a clear", 1 + i % 2));
        wait_edge(enter_edge + 1);
        searches++;
      end
      check_count(searches, $sformatf("count before the clear at T - %0d", distances[i]));
      aim_search_end(enter_edge);
      clear_at(enter_edge - distances[i], 32'h0000_0002);
      wait_edge(enter_edge + 1);
      check(last_search_entry == enter_edge, $sformatf("bench: search end aimed at %0d, modelled at %0d", enter_edge,
                                                       last_search_entry));
      searches = (distances[i] >= 4) ? 1 : 0;
      check_count(searches, $sformatf("count after a clear with the search end at P + %0d", distances[i]));
      read_register(ADDR_CONTROL, value);
      check_value("CONTROL after a clear", value, 32'd0);
    end

    // COUNTING AGAIN, AND WRITES THAT LEAVE THE COUNT
    expect_search_end("search after the clears");
    check_count(2, "count of the next search after a clear");
    step(2000);
    control_restart();
    check_count(2, "count after a restart by CONTROL bit 0");
    write_register(ADDR_CONTROL, 32'hffff_fffc, value);
    write_register(ADDR_THRESHOLD, 32'hffff_ff1e, value);
    write_register(ADDR_STATUS, 32'hffff_ffff, value);
    write_register('h0ab, 32'hffff_ffff, value);
    check_count(2, "count after writes of other bits and registers");
    expect_search_end("search after the restart");
    check_count(3, "count after the restarted search");

    // BITS 0 AND 1 TOGETHER
    step(2000);
    control_restart(32'h0000_0003);
    check_count(0, "count after a restart with a clear");
    read_register(ADDR_CONTROL, value);
    check_value("CONTROL after a restart with a clear", value, 32'd0);
    expect_search_end("search after the restart with a clear");
    check_count(1, "count after the search restarted with a clear");

    // FIRST ACCEPTED READ AFTER rst_n
    step(100);
    pulse_resets(4, 0);
    step(2);
    ticket = request_read(ADDR_STATUS);
    wait_ticket(ticket);
    check(ticket_take_edge[ticket] == reset_release_edge + 1, "the STATUS read after rst_n was not taken at E + 1");
    check_value("STATUS at E + 1 after rst_n", ticket_data[ticket] & 32'hff00_0000, 32'd0);
  endtask

  // RELEASE 2.1 REGISTER RULES
  // A write of a read-only register with P at T - lead of the running search's end
  task automatic status_write_near_end(input int lead, input int searches);
    int enter_edge;
    int ticket;
    aim_search_end(enter_edge);
    align_ready(enter_edge - lead);
    ticket = place_write(ADDR_STATUS, $urandom, enter_edge - lead);
    wait_ticket(ticket);
    check(ticket_data_edge[ticket] == enter_edge - lead, $sformatf("bench: STATUS write not taken at edge %0d",
                                                                  enter_edge - lead));
    check(last_search_entry == enter_edge, $sformatf("bench: search end aimed at %0d, modelled at %0d", enter_edge,
                                                     last_search_entry));
    check_value($sformatf("count in the response of a STATUS write at T - %0d", lead),
                ticket_data[ticket] & 32'hff00_0000, 32'(searches) << 24);
  endtask

  // A CONTROL write with P at T - lead of the running search's end. Rows are held after row n_end when the write
  // restarts, so that the restarted search begins at the first row after the write.
  task automatic control_near_end(input logic [31:0] written, input int lead, input int sent, input int searches);
    int enter_edge;
    int ticket;
    int ends_before;
    string what;
    what = $sformatf("CONTROL %h written at T - %0d", written, lead);
    aim_search_end(enter_edge);
    if (written[0]) begin
      hold_after_row = search_end_row;
      control_busy = 1'b1;
      status_version++;
    end
    align_ready(enter_edge - lead);
    ends_before = event_count[EVENT_SEARCH_END];
    ticket = place_write(ADDR_CONTROL, written, enter_edge - lead);
    wait_ticket(ticket);
    check(ticket_data_edge[ticket] == enter_edge - lead, $sformatf("bench: %s not taken at its edge", what));
    check(last_search_entry == enter_edge, $sformatf("bench: search end aimed at %0d, modelled at %0d", enter_edge,
                                                     last_search_entry));
    check_value($sformatf("write response of %s", what), ticket_data[ticket], 32'd0);
    if (written[0]) begin
      restart_models();
      step($urandom_range(1, 4));
      restart_hold = 1'b0;
    end
    check_count(searches, $sformatf("count after %s", what));
    wait_edge(enter_edge + 60);
    check(event_count[EVENT_SEARCH_END] - ends_before == sent,
          $sformatf("%s: %0d search-end events, expected %0d", what, event_count[EVENT_SEARCH_END] - ends_before,
                    sent));
  endtask

  // A CONTROL write with unlisted bits set, in mid-search. The registers are read before and after it, and the search
  // must still end where the search model puts it.
  task automatic stray_control_write(input logic [31:0] written, input int searches);
    int addresses [14] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_THRESHOLD, ADDR_MARGIN, ADDR_CONFIRM_LIMIT,
                           ADDR_LOSS_THRESHOLD, ADDR_LOSS_COUNT, ADDR_SENSOR_CONTROL, ADDR_SENSOR_RESULT, 'h00a,
                           'h0ff, 'h200, 'hffff};
    logic [31:0] first_reads [14];
    logic [31:0] second_reads [14];
    logic [31:0] expected;
    logic [31:0] value;
    while (!search_active) begin
      step();
    end
    wait_rows(search_first_row + 2000);
    read_register(ADDR_SENSOR_RESULT, value);
    foreach (addresses[i]) begin
      read_register(addresses[i], first_reads[i]);
    end
    write_register(ADDR_CONTROL, written, value);
    check_value($sformatf("write response of CONTROL %h", written), value, 32'd0);
    foreach (addresses[i]) begin
      read_register(addresses[i], second_reads[i]);
    end
    foreach (addresses[i]) begin
      expected = first_reads[i];
      if (addresses[i] == ADDR_STATUS) begin
        expected[31:24] = 8'(searches);
      end
      check_value($sformatf("address %h after CONTROL %h in mid-search", addresses[i], written), second_reads[i],
                  expected);
    end
  endtask

  task automatic test_review21();
    logic [31:0] value;
    logic [31:0] expected;
    int ticket;
    int result_edge;
    int events_before;
    logic [17:0] earlier;
    logic [17:0] codes;
    int leads [4] = '{1, 1, 0, 0};
    bit unread [4] = '{0, 1, 0, 1};
    watchdog_cycles = 13 * (SEARCH_ROWS + RESTART_ROWS) + 20000;
    start_marked_stream();
    while (reset_release_edge < 0) begin
      step();
    end
    wait_edge(reset_release_edge + SENSOR_CORE_RESET + 2);

    // SENSOR_RESULT WRITES AT R - 1 AND R
    foreach (leads[i]) begin
      convert(result_edge, earlier);
      wait_edge(result_edge + 1);
      if (!unread[i]) begin
        read_register(ADDR_SENSOR_RESULT, value);
        check_value("SENSOR_RESULT before the write", value, result_word(1'b1, 1'b0, earlier));
      end
      convert(result_edge, codes);
      align_ready(result_edge - leads[i]);
      ticket = place_write(ADDR_SENSOR_RESULT, $urandom, result_edge - leads[i]);
      expected = (leads[i] == 1) ? result_word(unread[i], 1'b0, earlier) : result_word(1'b1, unread[i], codes);
      check_result_read(ticket, result_edge - leads[i], expected,
                        $sformatf("write response of SENSOR_RESULT at R - %0d, bit 31 %0d before", leads[i],
                                  unread[i]));
      read_register(ADDR_SENSOR_RESULT, value);
      check_value($sformatf("SENSOR_RESULT after a write at R - %0d", leads[i]), value,
                  result_word(1'b1, unread[i], codes));
      read_register(ADDR_SENSOR_RESULT, value);
      check_value("SENSOR_RESULT read again", value, result_word(1'b0, 1'b0, codes));
    end

    // TWO RESULTS WITH THEIR EVENTS AND NO READ
    events_before = sensor_events_seen;
    convert(result_edge, earlier, 1'b1);
    wait_edge(result_edge + 1);
    convert(result_edge, codes, 1'b1);
    wait_edge(result_edge + 20);
    expect_sensor_events(2, events_before, "two results with the sensor event enabled");
    read_register(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT after two results sent as events", value, result_word(1'b1, 1'b1, codes));
    read_register(ADDR_SENSOR_RESULT, value);
    check_value("SENSOR_RESULT read after the events", value, result_word(1'b0, 1'b0, codes));
    write_register(ADDR_SENSOR_CONTROL, control_value(1'b0, 9, 1'b0), value);

    // SETTINGS AWAY FROM THEIR RESET VALUES
    // THRESHOLD stays far above the best score of random rows, so every search after the first ends with outcome 1.
    write_register(ADDR_THRESHOLD, 32'd200, value);
    write_register(ADDR_MARGIN, 32'd90, value);
    write_register(ADDR_CONFIRM_LIMIT, 32'h2a5, value);
    write_register(ADDR_LOSS_THRESHOLD, 32'd51, value);
    write_register(ADDR_LOSS_COUNT, 32'd12, value);

    // STATUS WRITES AT T - 2 AND T - 1, AND STRAY CONTROL BITS
    status_write_near_end(2, 0);
    check_count(1, "count after the first search");
    check_score_pages(2 * SPACING);
    read_all_scores(1'b0);
    stray_control_write(32'hffff_fffe, 0);
    status_write_near_end(1, 1);
    stray_control_write(32'hffff_fffc, 1);

    // RESTART AND CLEAR AT T - 3 AND T - 4
    control_near_end(32'h0000_0001, 3, 1, 2);
    control_near_end(32'h0000_0001, 4, 0, 2);
    control_near_end(32'h0000_0002, 4, 1, 1);
    control_near_end(32'h0000_0002, 3, 1, 0);
    expect_search_end("search after the clear at T - 3");
    check_count(1, "count after the search that follows a clear");
    control_near_end(32'h0000_0003, 3, 1, 0);
    expect_search_end("search after the restart with a clear at T - 3");
    check_count(1, "count after the search restarted with a clear");
    control_near_end(32'h0000_0003, 4, 0, 0);
    expect_search_end("search after the restart with a clear at T - 4");
    check_count(1, "count after the search restarted with a clear at T - 4");
    check(request_queue.size() == 0 && response_queue.size() == 0, "requests left without a response");
  endtask

  // MAIN
  // BENCH STATE AT TIME ZERO
  // A two-state simulation from a random start state also randomizes the bench's own arrays, so every array that a
  // model reads before writing is cleared here, ahead of the first clock edge.
  function automatic void clear_bench_state();
    event_count = '{default: 0};
    edge_row = '{default: 0};
    slot_base = '{default: 0};
    slot_count = '{default: 0};
    slot_score = '{default: 0};
    candidate_score = '{default: 0};
    candidate_search = '{default: 0};
    completion_order = '{default: 0};
    table_new = '{default: 0};
    table_old = '{default: 0};
    table_write_edge = '{default: 0};
    table_new_seen_edge = '{default: 0};
    for (int index = 0; index < 256; index++) begin
      table_new_known[index] = 1'b0;
      table_old_known[index] = 1'b0;
    end
    for (int index = 0; index < 1024; index++) begin
      ring[index] = '0;
    end
    for (int index = 0; index < 4; index++) begin
      slot_planes[index] = '0;
    end
    for (int index = 0; index < 2; index++) begin
      locked_planes[index] = '0;
    end
    for (int index = 0; index < TICKETS; index++) begin
      ticket_state[index] = 8'd0;
      ticket_data[index] = '0;
      ticket_take_edge[index] = 0;
      ticket_data_edge[index] = 0;
      ticket_ready_base[index] = 0;
      ticket_event_base[index] = 0;
      ticket_status_base[index] = 0;
      ticket_address[index] = 0;
      ticket_write[index] = 1'b0;
      ticket_write_data[index] = '0;
    end
    for (int index = 0; index < 256; index++) begin
      case_h_col[index] = '0;
      case_h_row[index] = '0;
    end
    for (int index = 0; index < 19; index++) begin
      case_check_bits[index] = '0;
    end
    for (int index = 0; index < TICKETS; index++) begin
      ticket_expected[index] = '0;
      ticket_expected_mask[index] = '0;
      ticket_wait_edge[index] = 0;
    end
    for (int index = 0; index < 16; index++) begin
      reset_ring[index] = 1'b1;
      busy_ring[index] = 0;
    end
  endfunction

  // Every value that a test or a model changes goes back to where it stood at time zero
  function automatic void restore_bench_state();
    // Ports
    rx_data = '0;
    rx_valid = 1'b0;
    cfg_in_data = 32'd0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    // Run control
    watchdog_cycles = 100000;

    // Events
    expected_events.delete();

    // Stream state
    stream_kind = STREAM_CODE;
    pending_phase = -1;
    switch_row = -1;
    switch_kind = STREAM_CODE;
    switch_phase = 0;
    code_index = 0;
    code_previous = '0;
    code_current = '0;
    generated_index = -1;
    error_rate = 0.0;
    error_skip = 0;
    error_mask.delete();
    gap_rate = 0.0;
    gap_left = 0;
    rx_hold = 1'b0;
    restart_hold = 1'b0;
    release_countdown = 0;
    release_draws = 0;
    release_starts_search = 1'b0;
    hold_after_row = -1;
    drawn_row = 1'b0;
    drawn_taken = 1'b0;
    drawn_data = '0;
    drawn_flips = '0;
    drawn_edge = 0;

    // Row record
    rows_in = 0;
    true_phase = -1;

    // Register copies
    reg_threshold = 16;
    reg_margin = 8;
    reg_confirm_limit = 64;
    reg_loss_threshold = 8;
    reg_loss_count = 4;

    // Status model
    status_state = 0;
    status_phase = 0;
    status_best = 0;
    search_entries.delete();
    last_search_entry = -1;
    status_version = 0;
    status_phase_known = 1'b1;
    control_busy = 1'b0;

    // Search model
    search_start_pending = 1'b0;
    search_next_row = -1;
    search_active = 1'b0;
    search_first_row = 0;
    search_first_edge = 0;
    search_end_row = 0;
    search_number = 0;
    completions = 0;
    last_best = -1;
    last_best_score = -1;
    last_runner_score = -1;
    last_outcome = -1;
    searches_modelled = 0;
    outcome_history.delete();
    finished_number = 0;

    // Confirmation model
    confirm_active = 1'b0;
    confirm_phase = 0;
    confirm_first_row = 0;
    confirm_failures = -1;
    confirm_b_edge = 0;
    hold_after_confirm = 1'b0;
    confirmations = 0;

    // Locked model
    locked_start_pending = 1'b0;
    locked_active = 1'b0;
    lock_phase = 0;
    lock_rows = 0;
    locked_first_row = 0;
    locked_score = 0;
    low_run = 0;
    pair_count = 0;
    loss_row = -1;

    // Lock output check
    lock_level = 1'b0;
    lock_window_open = 1'b0;
    lock_window_target = 1'b1;
    lock_window_earliest = 0;
    lock_window_latest = 0;
    lock_fall_edge = -1;
    lock_rises = 0;
    lock_rises_before = 0;
    lock_events_before = 0;
    search_end_header_edge = -1;
    confirm_cycles = -1;
    last_search_cycles = -1;

    // Throughput
    throughput_on = 1'b0;
    throughput_rows = 0;
    throughput_start_ns = 0.0;
    throughput_last_ns = 0.0;

    // Configuration driver
    request_queue.delete();
    driver_request = '{header: 32'd0, has_data: 1'b0, data: 32'd0, ticket: -1, at_edge: -1};
    driver_phase = 0;
    cfg_in_took = 1'b0;
    cfg_gap_rate = 0.0;
    cfg_ready_rate = 1.0;
    cfg_ready_hold = 1'b0;
    ticket_count = 0;
    response_queue.delete();
    request_open_edge = -1;
    request_close_edge = -1;
    ready_was_high = 1'b0;

    // Configuration monitor
    out_offered = 1'b0;
    out_offer_edge = 0;
    out_in_packet = 1'b0;
    out_is_event = 1'b0;
    out_header = 32'd0;
    out_header_edge = 0;
    out_ticket = -1;
    last_data_edge = -1;
    out_previous_data_edge = -1;
    busy_total = 0;
    ready_low_total = 0;
    event_busy_total = 0;
    reads_timed = 0;
    score_reads_near = 0;

    // Sensor expectations and the sensor model's codes
    sensor_results_seen = 0;
    sensor_start_edge = 0;
    sensor_latency_max = 0;
    thermal_droop_sensor_pkg::temperature_code = 10'd300;
    thermal_droop_sensor_pkg::droop_code = 8'd40;

    // Sensor interface model
    sensor_enable = 1'b0;
    sensor_mode = 0;
    sensor_result = 32'd0;
    control_write_edge = -1;
    control_write_enable = 1'b0;
    control_write_mode = 0;
    result_clear_edge = -1;
    judge_edge = -1;
    judge_ticket = -1;
    judge_mode = 0;
    refusal_edge = -1;
    refusal_ticket = -1;
    finish_edge = -1;
    finish_ticket = -1;
    conversion_live = 1'b0;
    conversion_start = 0;
    conversion_result_edge = 0;
    conversion_value = 18'd0;
    conversion_mode = 0;
    cut_edge = -1;
    cut_busy_until = -1;
    sensor_event_now = 1'b0;
    sensor_event_value = 32'd0;
    sensor_events_seen = 0;

    // Event queue model
    exact_port = 1'b0;
    events_waiting.delete();
    sensor_expected.delete();
    queue_log.delete();
    queue_used = 0;
    queue_free_edge = -1;
    packet_kind = 0;
    packet_start = 0;
    packet_data_edge = -1;
    packet_header_taken = 1'b0;
    packet_header = 32'd0;
    packet_event = '{code: 0, data: 32'd0, enter_edge: 0};
    response_wait_edge = -1;
    response_wait_ticket = -1;
    status_lost = 1'b0;
    status_clear_edge = -1;
    lock_event_edge = -1;
    loss_event_edge = -1;

    // Review case and correction faults
    case_phase = -1;
    case_n_end = -1;
    case_block_b = -1;
    case_error_rows.delete();
    case_error_columns.delete();
    foreach (fault_seen[column, port, bit_index, value]) begin
      fault_seen[column][port][bit_index][value] = 1'b0;
    end

    clear_bench_state();
  endfunction

  // Power-on reset: both resets at their least lengths, low from the given edge
  function automatic void power_on_reset(input int first_edge);
    rst_n = 1'b0;
    sensor_rst_n = 1'b0;
    core_reset_left = 3;
    sensor_reset_left = 63;
    reset_begin(first_edge);
    sensor_reset_first_edge = first_edge;
  endfunction

  // NEXT TEST OF A RUN
  // The test before is closed as at the end of a run. The bench state, the ports, both resets and the engine's random
  // stream then go back to where they stood at time zero, and the next test starts as from power-on at the next edge.
  // The score table keeps what the test before wrote, since the bench does not reach into the design, and so does
  // its model: a later test's read of an entry that it has not written yet must return the earlier test's score.
  // A misdirected read shows only where the two tables differ, so the gaps test avoids the earlier pass's phase and
  // the release 2.1 tests start on marked streams.
  task automatic restart_for_next_test();
    int stale_score [256];
    bit stale_known [256];
    int stale_edge [256];
    step(40);
    close_test();
    earlier_phase = true_phase;
    stale_score = table_new;
    stale_known = table_new_known;
    stale_edge = table_write_edge;
    restore_bench_state();
    table_new = stale_score;
    table_new_known = stale_known;
    table_write_edge = stale_edge;
    test_start_cycle = cycle;
    test_start_errors = error_count;
    power_on_reset(cycle + 1);
    engine_process.set_randstate(engine_start_state);
  endtask

  initial begin : main
    string tests [$];
    int    test_seeds [$];
    clear_bench_state();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", gaps_passes));
    current_test = test_name;
    if (!code_init()) begin
      fail("bench: the check columns do not form a full-rank system");
      end_run();
    end
    tables_cross_check();
    power_on_reset(1);

    // Tests of the run, each after the first from its own power-on
    case (test_name)
      "release21": begin
        tests = '{"overrun", "count_clear", "review21"};
        test_seeds = '{seed, seed, seed};
      end
      // Each further pass is drawn as the run with the next seed
      "gaps": begin
        if (gaps_passes < 1) begin
          fail($sformatf("bench: +passes=%0d leaves no pass of the gaps test", gaps_passes));
        end
        for (int pass = 0; pass < gaps_passes; pass++) begin
          tests.push_back("gaps");
          test_seeds.push_back(seed + pass);
        end
      end
      default: begin
        tests = '{test_name};
        test_seeds = '{seed};
      end
    endcase

    // Every test and the self test are called from this loop only, because Verilator copies a task or function into
    // each place that calls it and a second copy of a test lengthens the build by many minutes.
    foreach (tests[index]) begin
      if (index > 0) begin
        restart_for_next_test();
        $display("PART test %s seed %0d from edge %0d", tests[index], test_seeds[index], cycle + 1);
      end
      current_test = tests[index];

      // A simulator may give every process its own random stream, or all of them one. The reseed comes after the
      // engine's stream has gone back to its first state, and the self test draws ahead of every test, so either way
      // a test sees the stimulus of a run started with its seed.
      void'($urandom(test_seeds[index]));
      code_self_test();

      case (tests[index])
        "workload": test_workload();
        "review": test_review();
        "ber": test_ber();
        "gaps": test_gaps();
        "noise": test_noise();
        "loss": test_loss();
        "sensor": test_sensor();
        "decisions": test_decisions();
        "corrections": test_corrections();
        "sensor_events": test_sensor_events();
        "event_queue": test_event_queue();
        "overrun": test_overrun();
        "count_clear": test_count_clear();
        "review21": test_review21();
        default: fail($sformatf("unknown test %s", tests[index]));
      endcase
    end
    step(40);
    end_run();
  end

endmodule
