# CLOCK
source constraints/grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The DSP's test controller holds both scan controls low outside test
# (doc/integration.rst), so scan paths and the scan-enable tree are timed in
# shift only.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS
source constraints/fsync_slice_drivers.sdc

source constraints/fsync_slice_ports.sdc
