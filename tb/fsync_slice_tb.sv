module fsync_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fsync_pkg::*;

  localparam int HISTORY = 16;
  localparam int MAX_ERRORS_SHOWN = 30;

  // PORTS
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [1:0]              scan_in = '0;
  logic [1:0]              scan_out;
  logic                    in_valid = 1'b0;
  logic [63:0]             in_data = '0;
  logic [9:0]              in_wr_addr = '0;
  logic                    in_rd_en = 1'b0;
  logic [9:0]              in_rd_addr = '0;
  logic [PHASES-1:0]       in_clear = '0;
  logic [PHASES-1:0]       in_accum = '0;
  logic [SYN_W*PHASES-1:0] in_h = '0;
  logic [PHASES-1:0]       in_eval = '0;
  logic [6*PHASES-1:0]     in_col = '0;
  logic                    in_absorb = 1'b0;
  logic                    in_syn_en = 1'b0;
  logic [1:0]              in_syn_slot = '0;
  logic                    in_syn_xor = 1'b0;
  logic [SYN_W-1:0]        in_bcast = '0;
  logic [1:0]              in_corr_valid = '0;
  logic [11:0]             in_corr_col = '0;
  logic [2*SYN_W-1:0]      in_corr_mask = '0;
  logic [SYN_W-1:0]        out_partial;
  logic [PHASES-1:0]       out_verdict;
  logic [SYN_W-1:0]        out_syn;
  logic [63:0]             out_rd_data;

  fsync_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_wr_addr    (in_wr_addr),
    .in_rd_en      (in_rd_en),
    .in_rd_addr    (in_rd_addr),
    .in_clear      (in_clear),
    .in_accum      (in_accum),
    .in_h          (in_h),
    .in_eval       (in_eval),
    .in_col        (in_col),
    .in_absorb     (in_absorb),
    .in_syn_en     (in_syn_en),
    .in_syn_slot   (in_syn_slot),
    .in_syn_xor    (in_syn_xor),
    .in_bcast      (in_bcast),
    .in_corr_valid (in_corr_valid),
    .in_corr_col   (in_corr_col),
    .in_corr_mask  (in_corr_mask),
    .out_partial   (out_partial),
    .out_verdict   (out_verdict),
    .out_syn       (out_syn),
    .out_rd_data   (out_rd_data)
  );

  // RUN CONTROL
  string test_name = "traffic";
  int    seed = 1;
  real   period_ns = 0.88888;
  int    run_edges = 50000;
  int    cycle = 0;                       // rising edges so far
  int    error_count = 0;
  bit    run_over = 1'b0;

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

  // WATCHDOG
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #((run_edges + 5000) * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d edges", test_name, cycle));
    end_run();
  end

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("ERROR edge %0d (%0.3f ns): %s", cycle, $realtime, text);
    end
  endfunction

  // FIELD TABLES
  logic [8:0]       alpha_power [511];
  logic [SYN_W-1:0] row_vector [64];        // h_row of the local columns

  function automatic void tables_init();
    logic [8:0] value;
    value = 9'h001;
    for (int i = 0; i < 511; i++) begin
      alpha_power[i] = value;
      value = {value[7:0], 1'b0} ^ (value[8] ? 9'h011 : 9'h000);
    end
    for (int c = 0; c < 64; c++) begin
      row_vector[c] = {1'b1, alpha_power[(3 * (256 + c)) % 511], alpha_power[(256 + c) % 511]};
    end
  endfunction

  function automatic logic [SYN_W-1:0] local_partial(input logic [63:0] data);
    logic [SYN_W-1:0] sum;
    sum = '0;
    for (int c = 0; c < 64; c++) begin
      if (data[c]) begin
        sum = sum ^ row_vector[c];
      end
    end
    return sum;
  endfunction

  // MODEL STATE
  logic [63:0]      window_row [1024];
  bit               window_known [1024];
  logic [SYN_W-1:0] acc [PHASES][64];
  bit               acc_known [PHASES][64];

  // An absorb takes the broadcast three edges after it, so it waits here until then.
  typedef struct {
    int         edge_number;
    logic [5:0] column;
  } absorb_t;

  absorb_t absorbs [$];

  // INPUTS BY EDGE
  typedef struct {
    int               edge_number;
    logic             rst_n;
    logic [63:0]      data;
    logic [PHASES-1:0] eval;
    logic             syn_en;
    logic [1:0]       syn_slot;
    logic             syn_xor;
    logic [SYN_W-1:0] bcast;
    logic [SYN_W-1:0] word [PHASES];       // each slot's word at its in_col, before this edge's updates
    bit               word_known [PHASES];
    bit               read;
    logic [63:0]      read_row;
    bit               read_known;
  } take_t;

  take_t takes [HISTORY];

  // RESET WINDOWS
  int reset_start [$];                     // R of every reset
  int reset_end [$];                       // E of every reset, -1 while in reset
  logic rst_n_taken = 1'b1;

  // OUTPUT HISTORY
  logic [63:0] last_rd_data;

  // STATISTICS
  int partials_checked = 0;
  int reads_compared = 0;
  int holds_checked = 0;
  int verdict_ones = 0;
  int verdicts_exact = 0;
  int syn_words_exact = 0;
  int reset_edges_checked = 0;
  int resets_seen = 0;
  int stray_pulses_before_reset = 0;

  // COMMIT OF ONE EDGE'S INPUTS
  // Called before the rising edge t with the ports set. The model steps in the order of the design: the words of
  // this edge are read before this edge's updates, and an absorb lands with the broadcast three edges after it.
  function automatic void commit(input int t);
    take_t take;
    logic [SYN_W-1:0] extra [64];
    bit absorb_here;
    absorb_t absorb;

    take.edge_number = t;
    take.rst_n = rst_n;
    take.data = in_data;
    take.eval = in_eval;
    take.syn_en = in_syn_en;
    take.syn_slot = in_syn_slot;
    take.syn_xor = in_syn_xor;
    take.bcast = in_bcast;
    take.read = 1'b0;
    take.read_row = '0;
    take.read_known = 1'b0;

    // Reset edges
    if (!rst_n && rst_n_taken) begin
      reset_start.push_back(t);
      reset_end.push_back(-1);
      resets_seen++;
    end
    if (rst_n && !rst_n_taken && reset_end.size() > 0) begin
      reset_end[reset_end.size() - 1] = t;
    end
    rst_n_taken = rst_n;

    // Legal stimulus
    if (rst_n && in_valid && in_rd_en && in_wr_addr[9:8] == in_rd_addr[9:8]) begin
      fail($sformatf("bench: read and write of bank %0d at one edge", in_rd_addr[9:8]));
    end

    // Words read at this edge
    for (int s = 0; s < PHASES; s++) begin
      take.word[s] = acc[s][in_col[6*s +: 6]];
      take.word_known[s] = acc_known[s][in_col[6*s +: 6]];
    end

    // Window
    if (rst_n && in_rd_en) begin
      take.read = 1'b1;
      take.read_row = window_row[in_rd_addr];
      take.read_known = window_known[in_rd_addr];
    end
    if (rst_n && in_valid) begin
      window_row[in_wr_addr] = in_data;
      window_known[in_wr_addr] = 1'b1;
    end

    // Absorbs that reach their broadcast, or that a reset drops
    for (int c = 0; c < 64; c++) begin
      extra[c] = '0;
    end
    absorb_here = 1'b0;
    if (!rst_n) begin
      while (absorbs.size() > 0) begin
        absorb = absorbs.pop_front();
        acc_known[1][absorb.column] = 1'b0;
      end
    end else if (absorbs.size() > 0 && absorbs[0].edge_number == t - 3) begin
      absorb = absorbs.pop_front();
      extra[absorb.column] ^= in_bcast;
      absorb_here = 1'b1;
    end
    if (rst_n && in_absorb) begin
      absorbs.push_back('{edge_number: t, column: in_col[6 +: 6]});
    end

    // Corrections into slot 1
    for (int port = 0; port < 2; port++) begin
      if (rst_n && in_corr_valid[port]) begin
        extra[in_corr_col[6*port +: 6]] ^= in_corr_mask[SYN_W*port +: SYN_W];
      end
    end
    if (rst_n && in_clear[1] && (absorb_here || in_corr_valid != '0)) begin
      fail("bench: clear of slot 1 with an absorb or a correction at one edge");
    end

    // Accumulators
    for (int s = 0; s < PHASES; s++) begin
      if (rst_n && in_clear[s] && in_accum[s]) begin
        fail($sformatf("bench: clear and accumulate of slot %0d at one edge", s));
      end
      for (int c = 0; c < 64; c++) begin
        if (rst_n && in_clear[s]) begin
          acc[s][c] = in_data[c] ? in_h[SYN_W*s +: SYN_W] : '0;
          acc_known[s][c] = 1'b1;
        end else if (rst_n && in_accum[s] && in_data[c]) begin
          acc[s][c] ^= in_h[SYN_W*s +: SYN_W];
        end
        if (s == 1) begin
          acc[s][c] ^= extra[c];
        end
      end
    end

    takes[t % HISTORY] = take;
  endfunction

  function automatic bit take_at(input int t, output take_t take);
    take = takes[((t % HISTORY) + HISTORY) % HISTORY];
    return t >= 1 && take.edge_number == t;
  endfunction

  // Edge u lies within R+2 to E+3 of some reset. Resets follow one another, so the search stops at the first
  // window that ended before u.
  function automatic bit in_reset_window(input int u);
    for (int i = reset_start.size() - 1; i >= 0; i--) begin
      if (u >= reset_start[i] + 2 && (reset_end[i] < 0 || u <= reset_end[i] + 3)) begin
        return 1'b1;
      end
      if (reset_end[i] >= 0 && reset_end[i] + 3 < u) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // OUTPUT CHECKS
  // At the falling edge after edge u the outputs are those registered at u.
  function automatic void check_outputs(input int u);
    if (reset_start.size() == 0 || u < reset_start[0] + 1) begin
      return;
    end
    check_partial(u);
    if (u >= reset_start[0] + 2) begin
      check_verdicts(u);
      check_window(u);
    end
    last_rd_data = out_rd_data;
  endfunction

  // Partial syndrome of the row taken at the edge before, in reset too
  function automatic void check_partial(input int u);
    take_t earlier;
    if (take_at(u - 1, earlier)) begin
      partials_checked++;
      if (out_partial !== local_partial(earlier.data)) begin
        fail($sformatf("out_partial %h, expected %h for the in_data %h taken at edge %0d", out_partial,
                       local_partial(earlier.data), earlier.data, u - 1));
      end
    end
  endfunction

  // Verdicts and syndrome words
  function automatic void check_verdicts(input int u);
    take_t origin;
    take_t broadcast;
    bit window;
    bit origin_known;
    bit eval_taken;
    bit syn_taken;
    logic [SYN_W-1:0] expected_syn;
    logic expected_verdict;

    window = in_reset_window(u);
    origin_known = take_at(u - 4, origin) && take_at(u - 1, broadcast);
    if (window) begin
      reset_edges_checked++;
    end
    for (int s = 0; s < PHASES; s++) begin
      eval_taken = origin_known && origin.rst_n && origin.eval[s];
      if (window || !eval_taken) begin
        if (out_verdict[s] !== 1'b0) begin
          fail($sformatf("out_verdict[%0d] %b with no in_eval taken at edge %0d%s", s, out_verdict[s], u - 4,
                         window ? " (reset window)" : ""));
        end
      end else if (origin.word_known[s]) begin
        expected_verdict = (origin.word[s] ^ broadcast.bcast) == '0;
        verdicts_exact++;
        if (expected_verdict) begin
          verdict_ones++;
        end
        if (out_verdict[s] !== expected_verdict) begin
          fail($sformatf("out_verdict[%0d] %b, expected %b: word %h at edge %0d, in_bcast %h at edge %0d", s,
                         out_verdict[s], expected_verdict, origin.word[s], u - 4, broadcast.bcast, u - 1));
        end
      end
    end

    syn_taken = origin_known && origin.rst_n && origin.syn_en;
    if (window || !syn_taken) begin
      if (out_syn !== '0) begin
        fail($sformatf("out_syn %h with no in_syn_en taken at edge %0d%s", out_syn, u - 4,
                       window ? " (reset window)" : ""));
      end
    end else if (origin.word_known[origin.syn_slot]) begin
      expected_syn = origin.word[origin.syn_slot] ^ (origin.syn_xor ? broadcast.bcast : '0);
      syn_words_exact++;
      if (out_syn !== expected_syn) begin
        fail($sformatf("out_syn %h, expected %h for slot %0d (xor %b) taken at edge %0d", out_syn, expected_syn,
                       origin.syn_slot, origin.syn_xor, u - 4));
      end
    end
  endfunction

  // Window reads, and the row held in between
  function automatic void check_window(input int u);
    take_t earlier;
    if (take_at(u - 2, earlier) && earlier.read) begin
      if (earlier.read_known) begin
        reads_compared++;
        if (out_rd_data !== earlier.read_row) begin
          fail($sformatf("out_rd_data %h, expected %h for the read taken at edge %0d", out_rd_data,
                         earlier.read_row, u - 2));
        end
      end
    end else begin
      holds_checked++;
      if (out_rd_data !== last_rd_data) begin
        fail($sformatf("out_rd_data changed from %h to %h with no read taken at edge %0d%s", last_rd_data,
                       out_rd_data, u - 2, in_reset_window(u) ? " (reset window)" : ""));
      end
    end
  endfunction

  // EDGE STEP
  task automatic advance();
    commit(cycle + 1);
    @(posedge clk);
    @(negedge clk);
    cycle++;
    check_outputs(cycle);
  endtask

  // RANDOM HELPERS
  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [63:0] random_row();
    logic [63:0] row;
    case ($urandom % 8)
      0: row = '0;
      1: row = '1;
      2: row = 64'd1 << ($urandom % 64);
      default: row = {$urandom, $urandom};
    endcase
    return row;
  endfunction

  // A written address outside bank avoid, or -1
  function automatic int written_address(input int avoid);
    int address;
    for (int attempt = 0; attempt < 64; attempt++) begin
      address = $urandom % 1024;
      if (window_known[address] && address / 256 != avoid) begin
        return address;
      end
    end
    return -1;
  endfunction

  // STIMULUS WEIGHTS
  int write_percent = 70;
  int read_percent = 60;
  int clear_percent = 4;
  int accum_percent = 40;
  int eval_percent = 40;
  int syn_percent = 30;
  int absorb_percent = 15;
  int correction_percent = 15;
  int match_percent = 50;
  int reset_gap_min = 200;
  int reset_gap_max = 600;
  int prelude_percent = 60;

  int write_pointer = 0;
  int read_queue [$];                      // addresses to read back soon

  // One edge of legal random traffic
  function automatic void random_inputs();
    take_t pending;
    int address;
    int slot;

    in_valid = chance(write_percent);
    in_data = random_row();
    if (chance(10)) begin
      write_pointer = $urandom % 1024;
    end
    in_wr_addr = 10'(write_pointer);
    if (in_valid) begin
      write_pointer = (write_pointer + 1) % 1024;
    end

    in_rd_en = 1'b0;
    if (chance(read_percent)) begin
      address = -1;
      if (read_queue.size() > 0 && (!in_valid || read_queue[0] / 256 != int'(in_wr_addr[9:8]))) begin
        address = read_queue.pop_front();
      end else begin
        address = written_address(in_valid ? int'(in_wr_addr[9:8]) : -1);
      end
      if (address >= 0) begin
        in_rd_en = 1'b1;
        in_rd_addr = 10'(address);
      end
    end
    if (!in_rd_en) begin
      in_rd_addr = 10'($urandom);
      if (in_valid && in_rd_addr[9:8] == in_wr_addr[9:8]) begin
        in_rd_addr[9:8] = in_wr_addr[9:8] + 2'd1;
      end
    end

    for (int s = 0; s < PHASES; s++) begin
      in_clear[s] = chance(clear_percent);
      in_accum[s] = !in_clear[s] && chance(accum_percent);
      in_eval[s] = chance(eval_percent);
      in_h[SYN_W*s +: SYN_W] = SYN_W'($urandom);
      in_col[6*s +: 6] = 6'($urandom);
    end
    in_absorb = chance(absorb_percent);
    in_syn_en = chance(syn_percent);
    in_syn_slot = 2'($urandom);
    in_syn_xor = chance(50);
    in_corr_valid = {chance(correction_percent), chance(correction_percent)};
    in_corr_col = 12'($urandom);
    in_corr_mask = {SYN_W'($urandom), SYN_W'($urandom)};
    if (chance(20)) begin
      in_corr_col[11:6] = in_corr_col[5:0];
    end

    // No clear of slot 1 where an absorb lands or a correction arrives
    if (absorbs.size() > 0 && absorbs[0].edge_number == cycle + 1 - 3) begin
      in_clear[1] = 1'b0;
    end
    if (in_clear[1]) begin
      in_corr_valid = '0;
    end

    // The broadcast often matches the word of an evaluation taken three edges earlier
    in_bcast = chance(20) ? '0 : SYN_W'($urandom);
    if (take_at(cycle + 1 - 3, pending) && chance(match_percent)) begin
      slot = $urandom % PHASES;
      if (pending.word_known[slot]) begin
        in_bcast = pending.word[slot];
      end
    end
  endfunction

  // Zero rows and broadcast, with no absorb, correction or clear
  function automatic void quiet_inputs();
    in_data = '0;
    in_bcast = '0;
    in_absorb = 1'b0;
    in_corr_valid = '0;
    in_clear = '0;
  endfunction

  task automatic random_edges(input int count);
    for (int i = 0; i < count && !run_over; i++) begin
      rst_n = 1'b1;
      random_inputs();
      advance();
    end
  endtask

  // RESET SEQUENCE
  // With prelude, the slots are zeroed and the broadcast held at zero, so a stray evaluation in or after the reset
  // shows as a verdict of 1. A read of bank A, then one of bank B just before the reset, and the read address on bank
  // A in the reset expose a read that survives the reset.
  task automatic reset_sequence(input bit prelude);
    int length;
    int first_address;
    int last_address;
    int last_read_edge;
    int eval_edges;
    int tail;

    length = chance(40) ? 4 : 4 + $urandom % 9;
    first_address = -1;
    last_address = -1;

    if (prelude) begin
      // Drain absorbs, then zero the slots
      for (int i = 0; i < 4; i++) begin
        random_inputs();
        quiet_inputs();
        advance();
      end
      random_inputs();
      quiet_inputs();
      in_clear = '1;
      in_accum = '0;
      first_address = written_address(in_valid ? int'(in_wr_addr[9:8]) : -1);
      if (first_address >= 0) begin
        in_rd_en = 1'b1;
        in_rd_addr = 10'(first_address);
      end
      advance();

      // Zero rows with pulses, the last three edges before the reset chosen per pattern
      eval_edges = 3 + $urandom % 4;
      last_read_edge = chance(75) ? eval_edges - 1 : eval_edges - 2;
      for (int i = 0; i < eval_edges; i++) begin
        random_inputs();
        quiet_inputs();
        in_eval = chance(70) ? '1 : PHASES'($urandom);
        in_syn_en = chance(70);
        in_rd_en = 1'b0;
        if (i == last_read_edge && first_address >= 0) begin
          for (int attempt = 0; attempt < 16 && last_address < 0; attempt++) begin
            last_address = written_address(first_address / 256);
            if (last_address >= 0 && (window_row[last_address] === window_row[first_address]
                                      || (in_valid && last_address / 256 == int'(in_wr_addr[9:8])))) begin
              last_address = -1;
            end
          end
          if (last_address >= 0) begin
            in_rd_en = 1'b1;
            in_rd_addr = 10'(last_address);
          end
        end
        if (in_valid && in_rd_addr[9:8] == in_wr_addr[9:8]) begin
          in_rd_addr[9:8] = in_wr_addr[9:8] + 2'd1;
        end
        stray_pulses_before_reset += (i >= eval_edges - 3 && in_eval != '0) ? 1 : 0;
        advance();
      end
    end

    // Reset, with inputs that must not be taken
    for (int i = 0; i < length; i++) begin
      random_inputs();
      rst_n = 1'b0;
      if (prelude) begin
        in_bcast = '0;
        in_eval = chance(60) ? '1 : PHASES'($urandom);
        in_syn_en = chance(60);
      end
      if (first_address >= 0) begin
        in_rd_addr = 10'(first_address);
        in_rd_en = chance(50);
        if (in_valid && in_wr_addr[9:8] == in_rd_addr[9:8]) begin
          in_wr_addr[9:8] = in_rd_addr[9:8] + 2'd2;
        end
      end
      // Written rows under the write address, read back after the reset
      if (chance(70)) begin
        in_wr_addr = 10'(written_address(in_rd_en ? int'(in_rd_addr[9:8]) : -1));
      end
      if (read_queue.size() < 32 && window_known[in_wr_addr]) begin
        read_queue.push_back(int'(in_wr_addr));
      end
      advance();
    end

    // Zero words after the reset, so a verdict shows exactly where in_eval was taken
    rst_n = 1'b1;
    tail = prelude ? 6 + $urandom % 4 : 0;
    for (int i = 0; i < tail; i++) begin
      random_inputs();
      quiet_inputs();
      in_accum = '0;
      in_eval = chance(50) ? '1 : PHASES'($urandom);
      advance();
    end
  endtask

  // TESTS
  task automatic run_test();
    int next_reset;

    case (test_name)
      "traffic": begin
        run_edges = 50000;
        reset_gap_min = 300;
        reset_gap_max = 900;
        prelude_percent = 50;
      end
      "resets": begin
        run_edges = 50000;
        reset_gap_min = 8;
        reset_gap_max = 60;
        prelude_percent = 70;
        clear_percent = 8;
      end
      "syndromes": begin
        run_edges = 50000;
        clear_percent = 2;
        accum_percent = 60;
        eval_percent = 60;
        syn_percent = 60;
        absorb_percent = 40;
        correction_percent = 40;
        match_percent = 70;
        reset_gap_min = 500;
        reset_gap_max = 2000;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        return;
      end
    endcase

    // First reset from time zero, then zeroed slots
    rst_n = 1'b0;
    for (int i = 0; i < 6; i++) begin
      random_inputs();
      advance();
    end
    rst_n = 1'b1;
    random_inputs();
    in_clear = '1;
    in_accum = '0;
    in_absorb = 1'b0;
    in_corr_valid = '0;
    advance();

    next_reset = cycle + reset_gap_min + $urandom % (reset_gap_max - reset_gap_min + 1);
    while (cycle < run_edges && !run_over) begin
      if (cycle >= next_reset) begin
        reset_sequence(chance(prelude_percent));
        next_reset = cycle + reset_gap_min + $urandom % (reset_gap_max - reset_gap_min + 1);
      end else begin
        random_edges(1);
      end
    end
    random_edges(8);
  endtask

  // RUN
  function automatic void end_run();
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    if (error_count == 0 && (partials_checked < 1000 || reads_compared < 1000 || holds_checked < 1000
                             || verdict_ones < 200 || verdicts_exact < 1000 || syn_words_exact < 500
                             || resets_seen < 5 || reset_edges_checked < 50)) begin
      fail("too little was checked");
    end
    $display("SUMMARY test %s edges %0d resets %0d partials %0d reads %0d holds %0d verdicts %0d ones %0d",
             test_name, cycle, resets_seen, partials_checked, reads_compared, holds_checked, verdicts_exact,
             verdict_ones);
    $display("SUMMARY syndrome words %0d reset-window edges %0d pulses before resets %0d errors %0d",
             syn_words_exact, reset_edges_checked, stray_pulses_before_reset, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tables_init();
    for (int i = 0; i < HISTORY; i++) begin
      takes[i].edge_number = -1;
    end
    for (int address = 0; address < 1024; address++) begin
      window_known[address] = 1'b0;
    end
    for (int s = 0; s < PHASES; s++) begin
      for (int c = 0; c < 64; c++) begin
        acc_known[s][c] = 1'b0;
      end
    end
    run_test();
    end_run();
  end

endmodule
