// Configuration packet unit with the registers, the sensor control and the event queue.
module fsync_cfg (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [7:0]  threshold,
  output logic [7:0]  margin,
  output logic [9:0]  confirm_limit,
  output logic [7:0]  loss_threshold,
  output logic [7:0]  loss_count,
  output logic        restart,
  output logic        search_count_clear,
  input  logic [1:0]  state,
  input  logic [7:0]  phase,
  input  logic [7:0]  best_score,
  input  logic [7:0]  search_count,
  input  logic        event_valid,
  input  logic [3:0]  event_code,
  input  logic [31:0] event_data,
  output logic        score_rd_req,
  output logic [7:0]  score_rd_addr,
  input  logic        score_rd_valid,
  input  logic [7:0]  score_rd_data,
  output logic        sensor_start,
  output logic [3:0]  sensor_mode,
  input  logic        sensor_busy,
  input  logic        sensor_in_reset,
  input  logic        sensor_result_valid,
  input  logic [9:0]  sensor_temperature,
  input  logic [7:0]  sensor_droop
);

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CONTROL = 16'h001;
  localparam logic [15:0] ADDR_STATUS = 16'h002;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h003;
  localparam logic [15:0] ADDR_MARGIN = 16'h004;
  localparam logic [15:0] ADDR_CONFIRM_LIMIT = 16'h005;
  localparam logic [15:0] ADDR_LOSS_THRESHOLD = 16'h006;
  localparam logic [15:0] ADDR_LOSS_COUNT = 16'h007;
  localparam logic [15:0] ADDR_SENSOR_CONTROL = 16'h008;
  localparam logic [15:0] ADDR_SENSOR_RESULT = 16'h009;
  localparam logic [7:0]  SCORE_PAGE = 8'h01;
  localparam logic [31:0] DESIGN_ID = 32'h4653_0001;

  // An accepted start reaches sensor_busy_q three edges after sensor_start
  // rises. The decision reads it at the sixth, which leaves room for a
  // retiming stage between the units.
  localparam logic [2:0] SENSOR_DECISION_WAIT = 3'd5;

  // PORT REGISTERS
  // Request bits 29:16 are ignored and no register takes data bits above 9,
  // so only bits 31:30 and 15:0 of a beat are kept.
  logic        unused_request_bits;
  logic        in_valid_q;
  logic [17:0] in_beat_q;
  logic        out_ready_q;
  logic [1:0]  state_q;
  logic [7:0]  phase_q;
  logic [7:0]  best_score_q;
  logic [7:0]  search_count_q;
  logic        event_valid_q;
  logic [3:0]  event_code_q;
  logic [31:0] event_data_q;
  logic        score_valid_q;
  logic [7:0]  score_data_q;
  logic        sensor_busy_q;
  logic        sensor_in_reset_q;
  logic        sensor_result_valid_q;
  logic [9:0]  sensor_temperature_q;
  logic [7:0]  sensor_droop_q;

  assign unused_request_bits = ^cfg_in_data[29:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      event_valid_q <= 1'b0;
      score_valid_q <= 1'b0;
      sensor_result_valid_q <= 1'b0;
    end else begin
      in_valid_q <= cfg_in_valid && cfg_in_ready;
      event_valid_q <= event_valid;
      score_valid_q <= score_rd_valid;
      sensor_result_valid_q <= sensor_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat_q <= {cfg_in_data[31:30], cfg_in_data[15:0]};
    out_ready_q <= cfg_out_ready;
    state_q <= state;
    phase_q <= phase;
    best_score_q <= best_score;
    search_count_q <= search_count;
    event_code_q <= event_code;
    event_data_q <= event_data;
    score_data_q <= score_rd_data;
    sensor_busy_q <= sensor_busy;
    sensor_in_reset_q <= sensor_in_reset;
    sensor_temperature_q <= sensor_temperature;
    sensor_droop_q <= sensor_droop;
  end

  // SENSOR RESULT REGISTER
  logic        result_new;
  logic        result_overrun;
  logic [9:0]  result_temperature;
  logic [7:0]  result_droop;
  logic        event_enable;
  logic        event_lost;

  // RESPONSE SLOT
  // One response at a time. A SCORE response may offer its header before the
  // score arrives.
  logic        response_valid;
  logic        response_data_valid;
  logic        response_write;
  logic [15:0] response_addr;
  logic [31:0] response_data;
  logic        response_done;

  // EXECUTION
  typedef enum logic [1:0] {
    EXEC_IDLE,
    EXEC_WRITE_DATA,
    EXEC_SCORE,
    EXEC_SENSOR
  } exec_state_t;

  exec_state_t exec_state;
  logic [2:0]  sensor_wait;
  logic [15:0] access_addr;
  logic        access_score;
  logic        request_write;
  logic        take_header;
  logic        take_data;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic [31:0] sensor_control_value;
  logic        start_request;
  logic        start_issue;

  assign request_write = in_beat_q[17:16] == 2'b10;
  assign take_header = exec_state == EXEC_IDLE && in_valid_q;
  assign take_data = exec_state == EXEC_WRITE_DATA && in_valid_q;
  assign access_addr = exec_state == EXEC_IDLE ? in_beat_q[15:0] : response_addr;
  assign access_score = access_addr[15:8] == SCORE_PAGE;
  assign start_request = take_data && response_addr == ADDR_SENSOR_CONTROL && in_beat_q[0];
  assign start_issue = start_request && !sensor_busy_q;

  assign sensor_control_value = {23'd0, event_enable, sensor_mode, 1'b0, sensor_in_reset_q, sensor_busy_q, 1'b0};

  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = DESIGN_ID;
      ADDR_STATUS: read_value = {search_count_q, best_score_q, phase_q, 5'd0, event_lost, state_q};
      ADDR_THRESHOLD: read_value = {24'd0, threshold};
      ADDR_MARGIN: read_value = {24'd0, margin};
      ADDR_CONFIRM_LIMIT: read_value = {22'd0, confirm_limit};
      ADDR_LOSS_THRESHOLD: read_value = {24'd0, loss_threshold};
      ADDR_LOSS_COUNT: read_value = {24'd0, loss_count};
      ADDR_SENSOR_CONTROL: read_value = sensor_control_value;
      ADDR_SENSOR_RESULT: read_value = {result_new, result_overrun, 12'd0, result_droop, result_temperature};
      default: read_value = 32'd0;
    endcase
  end

  // Value after a write, from the data beat
  always_comb begin
    case (access_addr)
      ADDR_CONTROL: write_value = 32'd0;
      ADDR_THRESHOLD: write_value = {24'd0, in_beat_q[7:0]};
      ADDR_MARGIN: write_value = {24'd0, in_beat_q[7:0]};
      ADDR_CONFIRM_LIMIT: write_value = {22'd0, in_beat_q[9:0]};
      ADDR_LOSS_THRESHOLD: write_value = {24'd0, in_beat_q[7:0]};
      ADDR_LOSS_COUNT: write_value = {24'd0, in_beat_q[7:0]};
      ADDR_SENSOR_CONTROL: write_value = {start_request, 22'd0, in_beat_q[8:4], 1'b0, sensor_in_reset_q, sensor_busy_q, 1'b0};
      default: write_value = read_value;
    endcase
  end

  exec_state_t exec_state_next;
  logic        response_valid_next;
  logic        response_data_valid_next;
  logic        score_rd_req_next;

  always_comb begin
    exec_state_next = exec_state;
    response_valid_next = response_valid;
    response_data_valid_next = response_data_valid;
    score_rd_req_next = score_rd_req;
    case (exec_state)
      EXEC_IDLE: begin
        if (take_header) begin
          if (request_write) begin
            exec_state_next = EXEC_WRITE_DATA;
          end else if (access_score) begin
            exec_state_next = EXEC_SCORE;
            response_valid_next = 1'b1;
            score_rd_req_next = 1'b1;
          end else begin
            response_valid_next = 1'b1;
            response_data_valid_next = 1'b1;
          end
        end
      end
      EXEC_WRITE_DATA: begin
        if (take_data) begin
          if (access_score) begin
            exec_state_next = EXEC_SCORE;
            response_valid_next = 1'b1;
            score_rd_req_next = 1'b1;
          end else if (start_issue) begin
            exec_state_next = EXEC_SENSOR;
          end else begin
            exec_state_next = EXEC_IDLE;
            response_valid_next = 1'b1;
            response_data_valid_next = 1'b1;
          end
        end
      end
      EXEC_SCORE: begin
        if (score_valid_q) begin
          exec_state_next = EXEC_IDLE;
          response_data_valid_next = 1'b1;
          score_rd_req_next = 1'b0;
        end
      end
      EXEC_SENSOR: begin
        if (sensor_wait == 3'd0) begin
          exec_state_next = EXEC_IDLE;
          response_valid_next = 1'b1;
          response_data_valid_next = 1'b1;
        end
      end
    endcase
    if (response_done) begin
      response_valid_next = 1'b0;
      response_data_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_state <= EXEC_IDLE;
      response_valid <= 1'b0;
      response_data_valid <= 1'b0;
      score_rd_req <= 1'b0;
      sensor_start <= 1'b0;
    end else begin
      exec_state <= exec_state_next;
      response_valid <= response_valid_next;
      response_data_valid <= response_data_valid_next;
      score_rd_req <= score_rd_req_next;
      sensor_start <= start_issue;
    end
  end

  // REQUEST ACCEPTANCE
  // One request is open at a time, so a read's response can leave within the
  // bound whatever came before it. cfg_in_ready comes from a register and a
  // beat taken at this edge is seen only at the next, so ready is never high
  // in two cycles in a row. It rises at the first edge that samples
  // port_rst_n high, while the registered rst_n still holds the rest.
  logic want_beat;

  assign want_beat = (exec_state_next == EXEC_IDLE && !response_valid_next) || exec_state_next == EXEC_WRITE_DATA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_in_ready <= port_rst_n;
    end else begin
      cfg_in_ready <= port_rst_n && want_beat && !cfg_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      response_write <= request_write;
      response_addr <= in_beat_q[15:0];
      score_rd_addr <= in_beat_q[7:0];
    end
  end

  // RESPONSE DATA
  // A start is answered once sensor_busy_q shows whether the interface took it
  always_ff @(posedge clk) begin
    if (take_header && !request_write) begin
      response_data <= read_value;
    end else if (take_data) begin
      response_data <= write_value;
    end else if (exec_state == EXEC_SCORE && score_valid_q) begin
      response_data <= {24'd0, score_data_q};
    end else if (exec_state == EXEC_SENSOR && sensor_wait == 3'd0) begin
      response_data <= {!sensor_busy_q, 22'd0, event_enable, sensor_mode, 1'b0, sensor_in_reset_q, sensor_busy_q, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (start_issue) begin
      sensor_wait <= SENSOR_DECISION_WAIT;
    end else if (sensor_wait != 3'd0) begin
      sensor_wait <= sensor_wait - 3'd1;
    end
  end

  // REGISTER WRITES
  logic write_strobe;

  assign write_strobe = take_data && !access_score;

  // CONTROL bit 1 clears the scheduler's search count at the edge that ends
  // the write. The port register follows one edge later, before any read can
  // be taken, since one request is open at a time.
  assign search_count_clear = write_strobe && response_addr == ADDR_CONTROL && in_beat_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 8'd16;
      margin <= 8'd8;
      confirm_limit <= 10'd64;
      loss_threshold <= 8'd8;
      loss_count <= 8'd4;
      sensor_mode <= 4'd0;
      event_enable <= 1'b0;
      restart <= 1'b0;
    end else begin
      restart <= write_strobe && response_addr == ADDR_CONTROL && in_beat_q[0];
      if (write_strobe) begin
        case (response_addr)
          ADDR_THRESHOLD: threshold <= in_beat_q[7:0];
          ADDR_MARGIN: margin <= in_beat_q[7:0];
          ADDR_CONFIRM_LIMIT: confirm_limit <= in_beat_q[9:0];
          ADDR_LOSS_THRESHOLD: loss_threshold <= in_beat_q[7:0];
          ADDR_LOSS_COUNT: loss_count <= in_beat_q[7:0];
          ADDR_SENSOR_CONTROL: begin
            sensor_mode <= in_beat_q[7:4];
            event_enable <= in_beat_q[8];
          end
          default: ;
        endcase
      end
    end
  end

  // SENSOR RESULT
  // A result that arrives with the read that clears bit 31 sets it again
  logic result_read;
  logic result_take;

  assign result_read = take_header && !request_write && in_beat_q[15:0] == ADDR_SENSOR_RESULT;
  assign result_take = sensor_result_valid_q && !sensor_in_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n || sensor_in_reset_q) begin
      result_new <= 1'b0;
      result_temperature <= '0;
      result_droop <= '0;
    end else if (sensor_result_valid_q) begin
      result_new <= 1'b1;
      result_temperature <= sensor_temperature_q;
      result_droop <= sensor_droop_q;
    end else if (result_read) begin
      result_new <= 1'b0;
    end
  end

  // A result taken while bit 31 is set overwrites an unread one. The read
  // that clears both bits returned the older result, so a result taken at its
  // edge sets bit 31 only.
  always_ff @(posedge clk) begin
    if (!rst_n || sensor_in_reset_q || result_read) begin
      result_overrun <= 1'b0;
    end else if (sensor_result_valid_q && result_new) begin
      result_overrun <= 1'b1;
    end
  end

  // EVENT QUEUE
  // A lock-control event and a sensor event can enter at one edge, the
  // lock-control event first. An entry popped at that edge counts as free.
  localparam logic [3:0] EVENT_SENSOR = 4'd5;

  logic [35:0] event_queue [4];
  logic [1:0]  event_write_ptr;
  logic [1:0]  event_read_ptr;
  logic [2:0]  event_count;
  logic        event_pop;
  logic [3:0]  event_head_code;
  logic [31:0] event_head_data;
  logic        sensor_event;
  logic [2:0]  count_after_pop;
  logic [2:0]  count_after_lock;
  logic        lock_push;
  logic        sensor_push;
  logic [1:0]  sensor_write_ptr;
  logic        event_drop;
  logic        status_read;

  assign sensor_event = result_take && event_enable;
  assign count_after_pop = event_count - {2'b0, event_pop};
  assign lock_push = event_valid_q && count_after_pop != 3'd4;
  assign count_after_lock = count_after_pop + {2'b0, lock_push};
  assign sensor_push = sensor_event && count_after_lock != 3'd4;
  assign sensor_write_ptr = event_write_ptr + {1'b0, lock_push};
  assign event_drop = (event_valid_q && !lock_push) || (sensor_event && !sensor_push);
  assign {event_head_code, event_head_data} = event_queue[event_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write_ptr <= '0;
      event_read_ptr <= '0;
      event_count <= '0;
    end else begin
      event_write_ptr <= sensor_write_ptr + {1'b0, sensor_push};
      event_read_ptr <= event_read_ptr + {1'b0, event_pop};
      event_count <= count_after_lock + {2'b0, sensor_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (lock_push && event_write_ptr == 2'(entry)) begin
        event_queue[entry] <= {event_code_q, event_data_q};
      end else if (sensor_push && sensor_write_ptr == 2'(entry)) begin
        event_queue[entry] <= {EVENT_SENSOR, 14'd0, sensor_droop_q, sensor_temperature_q};
      end
    end
  end

  // A drop at the edge of the STATUS read that clears the flag sets it again
  assign status_read = take_header && !request_write && in_beat_q[15:0] == ADDR_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_lost <= 1'b0;
    end else if (event_drop) begin
      event_lost <= 1'b1;
    end else if (status_read) begin
      event_lost <= 1'b0;
    end
  end

  // OUTPUT BEATS
  // cfg_out_ready is only seen through its port register, one edge late. A
  // beat is therefore offered for one cycle and offered again only once the
  // register shows that it was not taken, so no beat leaves twice. A waiting
  // response goes before the events, so at most one event packet delays it.
  // The next request is taken only after it, so the events still get out.
  logic out_shown;
  logic packet_active;
  logic packet_event;
  logic packet_data_phase;
  logic beat_taken;
  logic beat_missed;
  logic packet_end;
  logic data_ready;

  assign beat_taken = out_shown && out_ready_q;
  assign beat_missed = out_shown && !out_ready_q;
  assign packet_end = beat_taken && packet_data_phase;
  assign data_ready = packet_event || response_data_valid;
  assign event_pop = packet_end && packet_event;
  assign response_done = packet_end && !packet_event;

  // cfg_out_valid falls at the first edge that samples the reset pin low, like cfg_in_ready
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_shown <= 1'b0;
      cfg_out_valid <= 1'b0;
      packet_active <= 1'b0;
      packet_event <= 1'b0;
      packet_data_phase <= 1'b0;
    end else begin
      out_shown <= cfg_out_valid;
      if (cfg_out_valid) begin
        cfg_out_valid <= 1'b0;
      end else if (beat_missed) begin
        cfg_out_valid <= 1'b1;
      end else if (packet_end) begin
        packet_active <= 1'b0;
        packet_data_phase <= 1'b0;
      end else if (packet_active) begin
        if (beat_taken || packet_data_phase) begin
          packet_data_phase <= 1'b1;
          cfg_out_valid <= data_ready;
        end
      end else if (response_valid) begin
        packet_active <= 1'b1;
        packet_event <= 1'b0;
        cfg_out_valid <= 1'b1;
      end else if (event_count != 3'd0) begin
        packet_active <= 1'b1;
        packet_event <= 1'b1;
        cfg_out_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_out_valid && !beat_missed && !packet_end) begin
      if (packet_active) begin
        cfg_out_data <= packet_event ? event_head_data : response_data;
      end else if (response_valid) begin
        cfg_out_data <= {response_write ? 2'b10 : 2'b01, 14'd0, response_addr};
      end else begin
        cfg_out_data <= {2'b11, 2'b00, event_head_code, 24'd0};
      end
    end
  end

endmodule
