// Interface to the thermal and droop sensor on the divided sensor clock.
module fsync_sensor_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sensor_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       req_start,
  input  logic [3:0] req_mode,
  output logic       busy,
  output logic       in_reset,
  output logic       result_valid,
  output logic [9:0] result_temperature,
  output logic [7:0] result_droop,
  output logic       sensor_clk,
  output logic       sensor_start,
  output logic [3:0] sensor_mode,
  input  logic [9:0] sensor_temperature,
  input  logic [7:0] sensor_droop,
  input  logic       sensor_valid
);

  // PORT REGISTERS
  logic       sensor_rst_n_q;
  logic       req_start_q;
  logic [3:0] req_mode_q;

  always_ff @(posedge clk) begin
    sensor_rst_n_q <= sensor_rst_n;
    req_mode_q <= req_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_start_q <= 1'b0;
    end else begin
      req_start_q <= req_start;
    end
  end

  // DIVIDE BY EIGHT
  // gate_enable is high in the cycle before each sensor_clk edge, so the
  // clk logic knows which of its edges sensor_clk shares.
  logic [2:0] divider_count;
  logic       gate_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_count <= '0;
      gate_enable <= 1'b0;
    end else begin
      divider_count <= divider_count + 3'd1;
      gate_enable <= divider_count == 3'd7;
    end
  end

  fsync_clock_gate u_sensor_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (sensor_clk)
  );

  // DRAIN AFTER RST_N
  // The sensor has no reset and rst_n freezes it with the gate closed, so the
  // interface stays in reset for eight sensor_clk periods (64 clk cycles)
  // after rst_n. A start left in sensor_start is taken at the first edge and
  // its conversion ends before the window does.
  logic [2:0] drain_periods;
  logic       drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_periods <= '0;
      drained <= 1'b0;
    end else if (divider_count == 3'd7 && !drained) begin
      if (drain_periods == 3'd7) begin
        drained <= 1'b1;
      end else begin
        drain_periods <= drain_periods + 3'd1;
      end
    end
  end

  logic interface_reset;

  assign interface_reset = !rst_n || !sensor_rst_n_q || !drained;
  assign in_reset = interface_reset;

  // START REQUEST AND CONVERSION
  // A request is held until the next sensor_clk edge loads it into
  // sensor_start, and the conversion opens at that edge. The capture made at
  // the same edge holds what the sensor gave before it saw the start, and
  // any conversion from before a reset has ended by then, so only the
  // result of this start is taken.
  logic       request_pending;
  logic       converting;
  logic [3:0] mode_hold;
  logic       start_accepted;
  logic       result_taken;
  logic       captured_valid;
  logic [9:0] captured_temperature;
  logic [7:0] captured_droop;

  assign start_accepted = req_start_q && !interface_reset && !request_pending && !converting;
  assign result_taken = captured_valid && converting;

  always_ff @(posedge clk) begin
    if (interface_reset) begin
      request_pending <= 1'b0;
      converting <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      request_pending <= start_accepted || (request_pending && !gate_enable);
      converting <= (converting && !result_taken) || (request_pending && gate_enable);
      result_valid <= result_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accepted) begin
      mode_hold <= req_mode_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_taken) begin
      result_temperature <= captured_temperature;
      result_droop <= captured_droop;
    end
  end

  assign busy = request_pending || converting;

  // SENSOR CLOCK DOMAIN
  // sensor_clk shares clk's edges, so the paths between the two domains are
  // single-cycle paths of clk.
  logic        start_q;
  logic [3:0]  mode_q;
  logic        valid_capture;
  logic [9:0]  temperature_capture;
  logic [7:0]  droop_capture;

  always_ff @(posedge sensor_clk) begin
    start_q <= request_pending && !interface_reset;
    mode_q <= mode_hold;
  end

  always_ff @(posedge sensor_clk) begin
    valid_capture <= sensor_valid;
    temperature_capture <= sensor_temperature;
    droop_capture <= sensor_droop;
  end

  assign sensor_start = start_q;
  assign sensor_mode = mode_q;

  // TEST MULTIPLEXERS
  // With test_mode high each capture flop reaches the logic through its
  // neighbour's leg, and the start and mode flops are folded into five legs,
  // so every flop at the sensor pins stays observable in capture.
  logic [18:0] capture_bits;
  logic [18:0] test_bits;
  logic [18:0] captured_bits;

  assign capture_bits = {valid_capture, droop_capture, temperature_capture};
  assign test_bits = {capture_bits[0], capture_bits[18:1]} ^ {14'd0, mode_q, start_q};
  assign captured_bits = test_mode ? test_bits : capture_bits;

  assign captured_temperature = captured_bits[9:0];
  assign captured_droop = captured_bits[17:10];
  assign captured_valid = captured_bits[18];

endmodule
