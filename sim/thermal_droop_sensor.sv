// Behavioural model of the thermal and droop sensor macro.
module thermal_droop_sensor (
  input  logic       clk,
  input  logic       start,
  input  logic [3:0] mode,
  output logic [9:0] temperature,
  output logic [7:0] droop,
  output logic       valid
);

  import thermal_droop_sensor_pkg::*;

  logic       converting;
  logic [2:0] remaining;
  logic [3:0] mode_held;
  logic       valid_out;
  logic [9:0] temperature_out;
  logic [7:0] droop_out;

  // The sensor has no reset and powers up idle
  initial begin
    converting = 1'b0;
    remaining = 3'd0;
    mode_held = 4'd0;
    valid_out = 1'b0;
    temperature_out = 10'd0;
    droop_out = 8'd0;
  end

  // CONVERSION
  // Start is taken at an edge while idle. Six edges later valid rises with
  // the result for one cycle, and a start meanwhile is ignored.
  always @(posedge clk) begin
    valid_out <= 1'b0;
    if (converting) begin
      if (remaining == 3'd0) begin
        converting <= 1'b0;
        valid_out <= 1'b1;
        temperature_out <= temperature_code + {6'd0, mode_held};
        droop_out <= droop_code;
      end else begin
        remaining <= remaining - 3'd1;
      end
    end else if (start === 1'b1) begin
      converting <= 1'b1;
      remaining <= 3'd5;
      mode_held <= mode;
    end
  end

  assign valid = valid_out;
  assign temperature = temperature_out;
  assign droop = droop_out;

endmodule
