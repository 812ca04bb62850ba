# CLOCK
source constraints/grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan controls stay free, so the views carry the functional and the shift
# arcs. The port drivers stay out, since a driving cell on clk would add its
# delay to every arc of the model.

source constraints/fsync_slice_ports.sdc
