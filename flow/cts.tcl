set input_db place.odb
source flow/open_corners.tcl
source tools/pnr_hooks.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# PORT BUFFERS
# Sign-off wants a buffer between every switching input and the logic behind
# it. The clock and the inputs held by case analysis are left out here.
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement

# SCAN ENABLE TREE
# Ahead of the clock tree, so that scan_en's repeaters are placed with the
# logic.
repair_design
detailed_placement

# CLOCK TREE
# The tree takes the memories' clock pins as sinks of the register tree, each
# on a leaf buffer of its own at the registers' latency. Hardened blocks count
# with the insertion delay of their timing views.
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew

# PORT BUDGETS
# The budgets now count from the tree's mean arrival.
set clock_tree_built 1
read_sdc constraints/${level}_func.sdc
time_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# SAVE
write_db $build/cts.odb
write_def $build/cts.def

set stage cts
set timed 1
source flow/report.tcl
corner_figures $build/cts.figures
report_clock_skew -digits 1 > $build/cts.skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts.limits
