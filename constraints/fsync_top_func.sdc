# CLOCKS
source constraints/grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The sensor interface's clock gate opens one cycle in eight, so sensor_clk
# keeps clk's edges 1, 2 and 17 and every crossing is a single-cycle path.
create_generated_clock -name sensor_clk -source [get_ports clk] -master_clock clk -edges {1 2 17} \
    [get_pins u_sensor_if.u_sensor_clock_gate.u_icg/GCLK]
set_clock_uncertainty -setup 27 [get_clocks sensor_clk]
set_clock_uncertainty -hold 8 [get_clocks sensor_clk]

# MODE
# The DSP's test controller holds both scan controls low outside test
# (doc/integration.rst), so scan paths and the scan-enable tree are timed in
# shift only.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS
source constraints/fsync_top_drivers.sdc

source constraints/fsync_top_ports.sdc
