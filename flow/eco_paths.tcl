set input_db final.odb
set clock_tree_built 1
source flow/open_corners.tcl
source $build/patch_spares.tcl
read_spef $build/final.spef

# CHANGED PATHS
# Setup at SS and hold at FF into each register input that the ECO changed,
# the spare flop's among them, and out of the spare flop.
set endpoints {}
foreach entry $eco_register_inputs {
    lassign $entry name pin
    lappend endpoints "$name/$pin"
}
foreach entry $eco_spare_registers {
    lappend endpoints "[lindex $entry 0]/D"
}
set report [open $build/eco_paths.txt w]
puts $report [format "%-52s %12s %12s" endpoint setup_SS_ps hold_FF_ps]
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner FF] 0] slack]
    puts $report [format "%-52s %12.1f %12.1f" $endpoint $setup $hold]
}
foreach entry $eco_spare_registers {
    set pin [get_pins [lindex $entry 0]/CLK]
    set setup [get_property [lindex [find_timing_paths -from $pin -path_delay max -corner SS] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from $pin -path_delay min -corner FF] 0] slack]
    puts $report [format "%-52s %12.1f %12.1f" "from [lindex $entry 0]" $setup $hold]
}
close $report
