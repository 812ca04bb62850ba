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

# SCAN ENABLE
# Case analysis holds scan_en low in functional mode, and a held net meets
# every limit, so no repair would buffer it. It is freed here for a buffer tree
# to every scan flop, and held again when the constraints are read behind the
# clock tree.
unset_case_analysis [get_ports scan_en]

# The parent times scan_en against the top's timing model, whose earliest
# clock tree path comes up to 40 ps before the mean arrival that the budgets
# count from, and neither mode of the constraints times scan_en. A chain of
# buffers at the port delays the whole tree alike, which keeps scan_en's hold
# at the port without a hold buffer at every flop.
if {[info exists scan_en_delay_stages]} {
    set pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
    set location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]]
    for {set stage 0} {$stage < $scan_en_delay_stages} {incr stage} {
        insert_buffer -buffer_cell $scan_en_delay_cell -net [get_nets -of_objects [get_ports scan_en]] \
            -buffer_name scan_en_delay_$stage -location $location
    }
    set_dont_touch [get_cells scan_en_delay_*]
}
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_port_hold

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
