// Slot scheduler for the phase search, the confirmation blocks and lock upkeep.
module fsync_scheduler
  import fsync_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ROW STREAM
  input  logic                   row_valid,
  input  logic [7:0]             row_index,        // row_count mod 256 of the row at the port registers

  // SLOT PLAN FOR THE NEXT ROW
  output logic [PHASES-1:0]      plan_clear,
  output logic [PHASES-1:0]      plan_accum,
  output logic [PHASES-1:0]      plan_eval,
  output logic [18*PHASES-1:0]   plan_h,
  output logic [8*PHASES-1:0]    plan_col,
  output logic                   plan_absorb,
  output logic                   plan_syn,

  // SLICE RESULTS
  input  logic [4*PHASES-1:0]    slice_verdict,
  input  logic [4*SYN_W-1:0]     slice_syn,

  // SETTINGS AND REQUESTS
  input  logic [7:0]             threshold,
  input  logic [7:0]             margin,
  input  logic                   restart_request,
  input  logic                   search_count_clear,

  // LOCK UNIT
  input  logic                   lock_declare,
  input  logic                   confirm_fail,
  input  logic                   loss,
  output logic                   confirming,
  output logic                   pair_valid,
  output logic [7:0]             pair_score,

  // CONFIRMATION DECODER
  output logic                   confirm_start,
  output logic                   rsyn_valid,
  output logic [7:0]             rsyn_row,
  output logic [SYN_W-1:0]       rsyn,
  output logic                   rsyn_done,
  output logic                   csyn_done,
  output logic [SYN_W-1:0]       c_rd_data,

  // SCORE TABLE
  output logic                   score_write,
  output logic [7:0]             score_address,
  output logic [7:0]             score_value,

  // STATUS AND SEARCH-END EVENT
  output logic [1:0]             state,
  output logic [7:0]             phase,
  output logic [7:0]             best_score,
  output logic [7:0]             search_count,
  output logic                   event_valid,
  output logic [31:0]            event_data
);

  localparam int Spacing = 256 / PHASES;                       // F
  localparam int FirstCount = 256 - (PHASES - 1) * Spacing;    // candidates of slot 0
  localparam int PipeDepth = 7;                                // issue to verdict capture

  // The search ends with the slot whose last verdict comes last: slot 0 when it has
  // more candidates than the others, else the last slot.
  localparam int LastSlot = (FirstCount > Spacing) ? 0 : PHASES - 1;

  localparam logic [1:0] ModeSearch = 2'd0;
  localparam logic [1:0] ModeConfirm = 2'd1;
  localparam logic [1:0] ModeLocked = 2'd2;

  localparam logic [17:0] HColZero = {9'h001, 9'h001};         // {S3, S1} of h_col(0)

  function automatic logic [17:0] h_next(input logic [17:0] h);
    return {gf_mul(h[17:9], 9'h008), gf_mul(h[8:0], 9'h002)};
  endfunction

  logic [1:0] mode;
  logic       restart;

  assign restart = restart_request || confirm_fail || loss;

  // SEARCH AND BLOCK STARTS
  logic       search_pending;           // a search starts with the next ready row
  logic       search_delayed;           // that row is n_end + 16
  logic       armed;                    // waiting for a block of the chosen phase
  logic [4:0] distance;                 // rows since the reference row, held at 16
  logic       search_ready;
  logic       block_ready;

  assign search_ready = search_pending && (!search_delayed || distance[4]);
  assign block_ready = armed && distance[4] && (row_index == phase);

  // SLOTS
  // A slot's step is the position of the next row in its candidate: 0 to 255 the
  // accumulated block, 256 to 511 the evaluated one. Negative steps count down to its start.
  logic [PHASES-1:0] step_zero;
  logic [PHASES-1:0] accum_block;
  logic [PHASES-1:0] eval_block;
  logic [PHASES-1:0] first_verdict;
  logic [PHASES-1:0] last_verdict;
  logic [PHASES-1:0] none_left;
  logic [PHASES-1:0] slot_col_255;
  logic              scoring;

  assign scoring = (mode != ModeConfirm);

  for (genvar s = 0; s < PHASES; s++) begin : g_slot
    localparam logic signed [9:0] StartStep = 10'sd1 - 10'(s * Spacing);
    localparam logic [7:0] StartLeft = (s == 0) ? 8'(FirstCount - 1) : 8'(Spacing - 1);
    logic              active;
    logic signed [9:0] step;
    logic [7:0]        left;
    logic [17:0]       h_col;
    logic              wrap;
    logic              block_start;

    assign wrap = (mode == ModeSearch) ? (step == 10'sd510) : (step == 10'sd511);
    assign block_start = (s < 2) && block_ready;

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        active <= 1'b0;
      end else if (row_valid) begin
        if (search_ready) begin
          // slot 0 takes this row as its clear, slot s starts s F rows later
          active <= 1'b1;
          step <= StartStep;
          left <= StartLeft;
          h_col <= (s == 0) ? h_next(HColZero) : HColZero;
        end else if (block_start) begin
          // slot 0 takes this row as its clear, slot 1 starts one block later
          active <= 1'b1;
          step <= (s == 0) ? 10'sd1 : -10'sd255;
          h_col <= (s == 0) ? h_next(HColZero) : HColZero;
        end else if (active && wrap) begin
          step <= 10'sd0;
          h_col <= HColZero;
          if (mode == ModeSearch) begin
            left <= left - 8'd1;
            active <= !none_left[s];
          end else begin
            active <= (mode == ModeLocked);
          end
        end else if (active) begin
          step <= step + 10'sd1;
          if (!step[9]) begin
            h_col <= h_next(h_col);
          end
        end
      end
    end

    assign step_zero[s] = active && (step == 10'sd0);
    assign accum_block[s] = active && (step[9:8] == 2'b00) && (step[7:0] != 8'd0);
    assign eval_block[s] = active && (step[9:8] == 2'b01);
    assign first_verdict[s] = scoring && eval_block[s] && (step[7:0] == 8'd0);
    assign last_verdict[s] = scoring && eval_block[s] && (step[7:0] == 8'd254);
    assign none_left[s] = (left == 8'd0);
    assign slot_col_255[s] = (step[7:0] == 8'd255);

    assign plan_accum[s] = accum_block[s];
    assign plan_eval[s] = scoring && eval_block[s] && !slot_col_255[s];
    // The clear that starts a search or a block comes before h_col is loaded.
    if (s == 0) begin : g_start_h
      assign plan_h[18*s +: 18] = (search_ready || block_ready) ? HColZero : h_col;
    end else begin : g_step_h
      assign plan_h[18*s +: 18] = h_col;
    end
    assign plan_col[8*s +: 8] = step[7:0];
  end

  assign plan_clear[0] = step_zero[0] || search_ready || block_ready;
  assign plan_clear[PHASES-1:1] = step_zero[PHASES-1:1];
  assign plan_syn = !scoring && eval_block[0];
  assign plan_absorb = !scoring && eval_block[1];

  logic final_issue;
  logic syn_last;
  logic absorb_last;

  assign final_issue = last_verdict[LastSlot] && (mode == ModeSearch) && none_left[LastSlot];
  assign syn_last = plan_syn && slot_col_255[0];
  assign absorb_last = plan_absorb && slot_col_255[1];

  // MODE AND STARTS
  logic decide;
  logic outcome_confirm;
  logic search_begin;

  assign search_begin = row_valid && search_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      mode <= ModeSearch;
      armed <= 1'b0;
      search_pending <= 1'b1;
      search_delayed <= 1'b0;
    end else if (decide) begin
      mode <= outcome_confirm ? ModeConfirm : ModeSearch;
      armed <= outcome_confirm;
      search_pending <= !outcome_confirm;
      search_delayed <= !outcome_confirm;
    end else if (lock_declare) begin
      mode <= ModeLocked;
      armed <= 1'b1;
    end else if (search_begin) begin
      search_pending <= 1'b0;
    end else if (row_valid && block_ready) begin
      armed <= 1'b0;
    end
  end

  // ROW DISTANCE
  // B(a) and the search after a failed one start at n >= n_end + 16. Lock upkeep starts at
  // n >= n_lock + 16, with n_lock the rows taken up to the first edge that samples tx_lock
  // high, so the distance is held at 0 until that row reaches the scheduler.
  logic [1:0] lock_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_hold <= '0;
    end else begin
      lock_hold <= {lock_hold[0], lock_declare};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance <= '0;
    end else if (row_valid && final_issue) begin
      distance <= 5'd1;
    end else if (lock_declare || (|lock_hold)) begin
      distance <= '0;
    end else if (row_valid && !distance[4]) begin
      distance <= distance + 5'd1;
    end
  end

  // VERDICT PIPELINE FLAGS
  typedef struct packed {
    logic [PHASES-1:0] first;
    logic [PHASES-1:0] last;
    logic              final_verdict;
    logic              syn;
    logic              syn_last;
    logic              absorb_last;
  } flags_t;

  flags_t flags [PipeDepth];
  flags_t issued;

  always_comb begin
    issued.first = first_verdict;
    issued.last = last_verdict;
    issued.final_verdict = final_issue;
    issued.syn = plan_syn;
    issued.syn_last = syn_last;
    issued.absorb_last = absorb_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      for (int i = 0; i < PipeDepth; i++) begin
        flags[i] <= '0;
      end
    end else begin
      flags[0] <= row_valid ? issued : '0;
      for (int i = 1; i < PipeDepth; i++) begin
        flags[i] <= flags[i-1];
      end
    end
  end

  // The candidate that ends had its row 0 254 rows ago.
  logic [7:0] finish_candidate;

  always_ff @(posedge clk) begin
    if (row_valid && (|last_verdict)) begin
      finish_candidate <= row_index + 8'd2;
    end
  end

  // VERDICT AND SYNDROME CAPTURE
  logic [PHASES-1:0] verdict;
  logic [SYN_W-1:0]  syn_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict <= '0;
    end else begin
      for (int s = 0; s < PHASES; s++) begin
        verdict[s] <= slice_verdict[s] || slice_verdict[PHASES+s]
                      || slice_verdict[2*PHASES+s] || slice_verdict[3*PHASES+s];
      end
    end
  end

  always_ff @(posedge clk) begin
    syn_capture <= slice_syn[0 +: SYN_W] | slice_syn[SYN_W +: SYN_W]
                   | slice_syn[2*SYN_W +: SYN_W] | slice_syn[3*SYN_W +: SYN_W];
  end

  // SCORE COUNTERS
  flags_t            aligned;
  logic [7:0]        count      [PHASES];
  logic [7:0]        count_next [PHASES];
  logic [7:0]        finished_score;
  logic              score_valid;
  logic              score_final;

  assign aligned = flags[PipeDepth-1];

  always_comb begin
    finished_score = '0;
    for (int s = 0; s < PHASES; s++) begin
      count_next[s] = (aligned.first[s] ? 8'd0 : count[s]) + {7'd0, verdict[s]};
      if (aligned.last[s]) begin
        finished_score = finished_score | count_next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PHASES; s++) begin
      count[s] <= count_next[s];
    end
    score_value <= finished_score;
    score_address <= finish_candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      score_valid <= 1'b0;
      score_final <= 1'b0;
    end else begin
      score_valid <= |aligned.last;
      score_final <= aligned.final_verdict;
    end
  end

  assign score_write = score_valid && (mode == ModeSearch);
  assign pair_valid = score_valid && (mode == ModeLocked);
  assign pair_score = score_value;

  // BEST AND RUNNER-UP
  logic [7:0] best;
  logic [7:0] runner_up;
  logic [7:0] best_candidate;
  logic       have_best;
  logic       search_done;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      search_done <= 1'b0;
    end else begin
      search_done <= score_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || search_begin) begin
      best <= '0;
      runner_up <= '0;
      best_candidate <= '0;
      have_best <= 1'b0;
    end else begin
      if (score_write) begin
        if (!have_best || (score_value > best)) begin
          best <= score_value;
          best_candidate <= score_address;
          runner_up <= best;
          have_best <= 1'b1;
        end else if (score_value > runner_up) begin
          runner_up <= score_value;
        end
      end
    end
  end

  // SEARCH-END DECISION
  logic       below_threshold;
  logic       below_margin;
  logic [1:0] outcome;

  assign decide = search_done && !restart;
  assign below_threshold = (best < threshold);
  assign below_margin = ((best - runner_up) < margin);
  assign outcome = below_threshold ? 2'd1 : (below_margin ? 2'd2 : 2'd0);
  assign outcome_confirm = (outcome == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      confirm_start <= 1'b0;
      best_score <= '0;
      search_count <= '0;
      phase <= '0;
    end else begin
      event_valid <= decide;
      confirm_start <= decide && outcome_confirm;
      if (decide) begin
        best_score <= best;
        search_count <= search_count + 8'd1;
        if (outcome_confirm) begin
          phase <= best_candidate;
        end
      end
      // A clear wins over a search that ends at its edge
      if (search_count_clear) begin
        search_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      event_data <= {6'd0, outcome, runner_up, best, best_candidate};
    end
  end

  // R SYNDROMES AND C READS
  assign rsyn_valid = aligned.syn;
  assign rsyn = syn_capture;
  assign c_rd_data = syn_capture;

  always_ff @(posedge clk) begin
    if (!rst_n || confirm_start) begin
      rsyn_row <= '0;
    end else if (rsyn_valid) begin
      rsyn_row <= rsyn_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      rsyn_done <= 1'b0;
      csyn_done <= 1'b0;
    end else begin
      rsyn_done <= aligned.syn_last;
      csyn_done <= aligned.absorb_last;
    end
  end

  // STATUS
  assign state = mode;
  assign confirming = (mode == ModeConfirm);

endmodule
