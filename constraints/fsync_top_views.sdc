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
# The scan controls stay free, so the views carry the functional and the shift
# arcs. The port drivers stay out, since a driving cell on clk would add its
# delay to every arc of the model.

source constraints/fsync_top_ports.sdc
