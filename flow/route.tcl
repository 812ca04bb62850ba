set input_db cts.odb
set clock_tree_built 1
source flow/open_corners.tcl
set block [ord::get_db_block]
regexp {^(M\d+)-(M\d+)$} $signal_layers -> bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# GLOBAL ROUTE
# Any overflow stops the stage here, before detailed routing.
global_route -congestion_report_file $build/route.congestion -verbose
estimate_parasitics -global_routing
set stage global_route
set timed 1
source flow/report.tcl
corner_figures $build/global_route.figures

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build/route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check has nothing to
# find unless the LEF changes.
check_antennas -report_file $build/route.antenna

# FILL
# Plain fillers only, since decap cells added after routing can meet wires on M1.
filler_placement $filler_cells
global_connect
check_placement

# SAVE
write_db $build/route.odb
write_def $build/route.def
