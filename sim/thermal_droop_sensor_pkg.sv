// Result codes of the sensor model, set by a testbench.
package thermal_droop_sensor_pkg;

  logic [9:0] temperature_code = 10'd300;
  logic [7:0] droop_code = 8'd40;

endpackage
