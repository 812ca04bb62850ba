source flow/settings.tcl

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
read_db $build/final.odb
file mkdir $build/views

# ABSTRACT
if {$::env(VIEW) eq "abstract"} {
    # Every layer that the slice uses is blocked over its whole outline, pins
    # aside, so the top keeps to M6 and up over it.
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
} else {
    # TIMING MODEL
    # One corner a session, because a session with several corners gives every
    # model the slow clock-to-output. The constraints have no driving cell,
    # which the model would add to every arc. Clocks are propagated through the
    # routed tree, so the model carries its insertion delay.
    set clock_tree_built 1
    read_sdc constraints/${level}_views.sdc
    set_propagated_clock [all_clocks]
    source $kit/setRC.tcl
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/views_$corner.spef
    read_spef $build/views_$corner.spef
    write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
}
