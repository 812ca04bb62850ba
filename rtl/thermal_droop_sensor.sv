// Thermal and droop sensor, an analog black box placed as a macro.

// The macro drives the outputs, so the stub declares the pins alone.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module thermal_droop_sensor (
  input  logic       clk,
  input  logic       start,
  input  logic [3:0] mode,
  output logic [9:0] temperature,
  output logic [7:0] droop,
  output logic       valid
);

endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
