set input_db route.odb
set clock_tree_built 1
source flow/open_corners.tcl

# SAVE
# The database and the DEF go out before extraction, which drops the router's
# patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# ROUTING MARKERS
# The router's report of the violations left at the end of the route.
set report [open $build/route.drc]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report

# EXTRACTION
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

set stage final
set timed 1
source flow/report.tcl
corner_figures $build/final.figures
set figures [open $build/final.figures a]
puts $figures "drc_markers $markers"
close $figures
report_clock_skew -digits 1 > $build/final.skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.limits
