// Lock declaration, loss of lock and the event merge towards configuration.
module fsync_lock (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIRMATION RESULT
  input  logic        confirming,
  input  logic [7:0]  phase,
  input  logic        confirm_done,
  input  logic        confirm_pass,
  input  logic [9:0]  confirm_failures,

  // PAIR SCORES WHILE LOCKED
  input  logic        pair_valid,
  input  logic [7:0]  pair_score,
  input  logic [7:0]  loss_threshold,
  input  logic [7:0]  loss_count,

  input  logic        restart_request,

  // LOCK STATE
  output logic        locked,
  output logic        lock_declare,
  output logic        confirm_fail,
  output logic        loss,

  // EVENTS
  input  logic        search_event_valid,
  input  logic [31:0] search_event_data,
  output logic        event_valid,
  output logic [3:0]  event_code,
  output logic [31:0] event_data
);

  localparam logic [3:0] EventSearchEnd = 4'd1;
  localparam logic [3:0] EventLock = 4'd2;
  localparam logic [3:0] EventConfirmFailed = 4'd3;
  localparam logic [3:0] EventLoss = 4'd4;

  // CONFIRMATION OUTCOME
  logic result;

  assign result = confirming && confirm_done && !restart_request;

  // LOW PAIR RUN
  logic [7:0] low_run;
  logic [7:0] low_limit;
  logic       low_pair;
  logic       lost;

  assign low_limit = (loss_count == 8'd0) ? 8'd1 : loss_count;
  assign low_pair = pair_valid && (pair_score < loss_threshold);
  assign lost = locked && low_pair && ((low_run + 8'd1) >= low_limit) && !restart_request;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_request || !locked) begin
      low_run <= '0;
    end else if (pair_valid) begin
      low_run <= low_pair ? (low_run + 8'd1) : 8'd0;
    end
  end

  // LOCK STATE AND PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_declare <= 1'b0;
      confirm_fail <= 1'b0;
      loss <= 1'b0;
    end else begin
      lock_declare <= result && confirm_pass;
      confirm_fail <= result && !confirm_pass;
      loss <= lost;
      if (restart_request || lost) begin
        locked <= 1'b0;
      end else if (result && confirm_pass) begin
        locked <= 1'b1;
      end
    end
  end

  // OWN EVENTS
  logic        own_valid;
  logic [3:0]  own_code;
  logic [31:0] own_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= result || lost;
    end
  end

  always_ff @(posedge clk) begin
    if (result) begin
      own_code <= confirm_pass ? EventLock : EventConfirmFailed;
      own_data <= {6'd0, confirm_failures, 8'd0, phase};
    end else if (lost) begin
      own_code <= EventLoss;
      own_data <= {24'd0, phase};
    end
  end

  // EVENT MERGE
  // Search ends, confirmation results and losses lie in different states, so they never meet.
  assign event_valid = search_event_valid || own_valid;
  assign event_code = search_event_valid ? EventSearchEnd : own_code;
  assign event_data = search_event_valid ? search_event_data : own_data;

endmodule
