# MEMORY CLOCKS
# Clock arrival at each memory's clock pins and at its gate, against the
# registers' mean, and the worst paths at the memories' pins and into the
# gates' enables, at one corner of the routed database.
set input_db final.odb
set clock_tree_built 1
source flow/open.tcl
read_spef $build/final.spef

set out [open $build/memory_clocks_$corner.txt w]
set mean [mean_clock_arrival clk]
puts $out "corner $corner, mean register clock arrival [format %.1f $mean] ps"
puts $out [format "%-56s %9s %9s %9s" pin early late "late-mean"]

# ARRIVALS
set macros [get_cells * -filter "ref_name =~ fake*"]
set gates {}
foreach macro $macros {
    foreach name {clk rclk wclk} {
        set pin [get_pins -quiet [get_full_name $macro]/$name]
        if {![llength $pin]} continue
        set late [get_property $pin arrival_max_rise]
        puts $out [format "%-56s %9.1f %9.1f %+9.1f" [get_full_name $pin] \
            [get_property $pin arrival_min_rise] $late [expr {$late - $mean}]]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend gates [get_cells -of_objects $driver]
        }
    }
}
if {[llength $gates] != [llength [get_pins -of_objects $macros -filter "is_clock == 1"]]} {
    error "memory_clocks: not every memory clock pin is driven by a gate of its own"
}
foreach gate $gates {
    if {![string match ICG* [get_property $gate ref_name]]} {
        error "memory_clocks: [get_full_name $gate] drives a memory clock pin and is no clock gate"
    }
    set pin [get_pins [get_full_name $gate]/CLK]
    set late [get_property $pin arrival_max_rise]
    puts $out [format "%-56s %9.1f %9.1f %+9.1f" [get_full_name $pin] \
        [get_property $pin arrival_min_rise] $late [expr {$late - $mean}]]
}
close $out

# PATHS
set inputs [get_pins -of_objects $macros -filter "direction == input"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set enables [get_pins -of_objects $gates -filter "name == ENA"]
set report $build/memory_clocks_$corner.txt
report_checks -path_delay min -to $inputs -group_path_count 3 -digits 1 -format end >> $report
report_checks -path_delay max -to $inputs -group_path_count 3 -digits 1 -format end >> $report
report_checks -path_delay max -from $outputs -group_path_count 3 -digits 1 -format end >> $report
report_checks -path_delay max -to $enables -group_path_count 3 -digits 1 -format end >> $report
report_checks -path_delay min -to $enables -group_path_count 3 -digits 1 -format end >> $report
