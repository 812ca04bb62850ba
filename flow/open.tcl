source flow/settings.tcl

# LIBRARIES
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}

# DESIGN
if {[info exists input_db]} {
    read_db $build/$input_db
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $build/synth.v
    link_design $level
}
read_sdc constraints/${level}_func.sdc
source $kit/setRC.tcl
set_dont_use $dont_use_cells

# NETS KEPT WHOLE
# Each net into the sensor's mode and start pins stays one net from its
# scan-observed driver. A repair buffer there leaves a stretch that reaches
# only the sensor, which scan cannot observe.
if {[llength $whole_net_pins]} {
    set_dont_touch [get_nets -of_objects [get_pins $whole_net_pins]]
}
