set input_db scan.odb
source flow/open.tcl
source flow/scan_stitch.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# FIRST PLACEMENT
# A quick spread without timing gives the flop locations for the chains.
global_placement -density $place_density

# SCAN CHAINS
source flow/${level}_chains.tcl

# PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# SPARE CELLS
# Placed on their grid once the logic has spread, before any legalization,
# so that the detailed placer moves the logic around them.
source flow/spares.tcl
place_spare_groups
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
repair_timing -setup
detailed_placement
check_placement

# CONSTRAINT CHECK
# An endpoint without a clock or constraint, a register without a clock or a
# loop stops the flow here.
check_setup -verbose > $build/place.check_setup
if {[file size $build/place.check_setup]} {
    error "check_setup finds unconstrained or unclocked logic, see $build/place.check_setup"
}

# SAVE
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

set stage place
set timed 1
source flow/report.tcl
