source flow/settings.tcl

# LIBRARIES BY CORNER
# Repairs and reports behind the tree see the slow and the fast corner in one
# session, each with its own cells and macro views.
set corners {SS FF}
define_corners {*}$corners
foreach scene $corners {
    set ::env(CORNER) $scene
    source flow/settings.tcl
    foreach lib [concat $cell_libs $macro_libs] {
        read_liberty -corner $scene $lib
    }
}
unset ::env(CORNER)
source flow/${level}_closing.tcl

# DESIGN
# Behind the tree the port budgets count from its mean arrival, so the caller
# sets clock_tree_built before the constraints are read.
read_db $build/$input_db
read_sdc constraints/${level}_func.sdc
source $kit/setRC.tcl
time_scan_enable
set_dont_use $dont_use_cells

# NETS KEPT WHOLE
# Each net into the sensor's mode and start pins stays one net from its
# scan-observed driver. A repair buffer there leaves a stretch that reaches
# only the sensor, which scan cannot observe.
if {[llength $whole_net_pins]} {
    set_dont_touch [get_nets -of_objects [get_pins $whole_net_pins]]
}

# The estimate of the platform takes 51 ohm/um for clock wires. The tree runs
# on M5, which has 19.
set_wire_rc -clock -layer M5

# Worst setup and hold slack and setup TNS of each corner, added to the figures.
proc corner_figures {path} {
    global corners
    set figures [open $path a]
    foreach scene $corners {
        foreach {side label} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $scene] $side]]
            puts $figures "${label}_wns_ps_$scene [format %.1f $worst]"
        }
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_corner $scene] max]]
        puts $figures "setup_tns_ps_$scene [format %.1f $total]"
    }
    close $figures
}
