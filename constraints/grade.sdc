# SPEED GRADE
# The one place that sets the grade's clock: 1,250 MHz, so clk is 800 ps.
# sensor_clk follows as clk/8 (6,400 ps) from the clock gate's edges, and
# scan shift keeps its own 5 ns clock. The port budgets stay in picoseconds,
# since the neighbours' delays do not scale with the clock.
set clk_period 800
