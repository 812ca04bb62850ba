# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift holds test_mode high. scan_en stays free and is timed from its pin,
# so its tree is timed at every scan flop and clock gate, for the shift edges
# and for the capture edge after its fall. Every clock gate's test enable is
# scan_en, which holds the gates open while it is high.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS
source constraints/fsync_slice_drivers.sdc

source constraints/fsync_slice_ports.sdc

# SCAN ENABLE
# scan_en comes from the top's port through the top's buffer tree, so its
# shift budget is the top's south-edge budget plus that tree
# (doc/budgets.rst).
set_input_delay {*}$outside -max 1200 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
