# CLOCK
# Every clock gate's test enable is scan_en, which holds the gates open while
# it is high, so sensor_clk is clk itself in shift. In the capture cycle a
# gate passes only the edges that its enable lets through, which the
# single-cycle checks of clk cover.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift holds test_mode high. scan_en stays free and is timed from its port
# with the south edge's budget, so its tree is timed at every scan flop and
# clock gate, for the shift edges and for the capture edge after its fall.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS
source constraints/fsync_top_drivers.sdc

source constraints/fsync_top_ports.sdc
