source flow/settings.tcl

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
read_db $build/place.odb
file mkdir $build/views

# ABSTRACT
if {$::env(VIEW) eq "abstract"} {
    # Every layer that the slice uses is blocked over its whole outline, pins
    # aside, so the top keeps to M6 and up over it.
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
} else {
    # TIMING MODEL
    # One corner a session, because a session with several corners gives every
    # model the slow clock-to-output. The scan controls stay free and the port
    # drivers stay out here.
    read_sdc constraints/${level}_views.sdc
    source $kit/setRC.tcl
    estimate_parasitics -placement
    write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
}
