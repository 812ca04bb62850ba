source constraints/ocv.sdc

# The score table and the syndrome register files have only a typical view,
# and the sensor's views carry its data sheet's figures at every corner, so
# all three get twice the cell derate.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */thermal_droop_sensor}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT LOADS
set_load 5.0 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: rows from the demapper across the die
set_input_delay {*}$outside -max 400 [get_ports {rx_data* rx_valid}]
set_input_delay {*}$outside -min 0 [get_ports {rx_data* rx_valid}]

# East edge: rows to the abutting decoder
set_output_delay {*}$outside -max 310 [get_ports {tx_data* tx_valid tx_block_start tx_lock}]
set_output_delay {*}$outside -min 0 [get_ports {tx_data* tx_valid tx_block_start tx_lock}]

# North edge: configuration packets over the far control network
set_input_delay {*}$outside -max 445 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_output_delay {*}$outside -max 445 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]

# South edge: resets and test controls from the same control network
set_input_delay {*}$outside -max 445 [get_ports {rst_n sensor_rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n sensor_rst_n test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# MODEL SPREAD
# The DSP times the top through its timing model, which bounds the mean clock
# arrival only by its shortest and longest clock tree path, 29.4 ps before and
# 23.9 ps after it (both SS) at release 5.0, whose gated memory clocks lie
# late (doc/budgets.rst). Every output therefore holds 30 ps past the mean
# arrival, and scan_en, whose scan flops stand all over the die, may change
# 45 ps before it.
set_output_delay {*}$outside -min -30 [all_outputs]
set_input_delay {*}$outside -min -45 [get_ports scan_en]
