source flow/settings.tcl

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
read_db $build/final.odb
file mkdir $build/views

# ABSTRACT
if {$::env(VIEW) eq "abstract"} {
    # SUPPLY PINS
    # The parent's grid lands on the straps of M8 and M9, so each of them is a
    # pin shape. The grid itself made pins of the M9 straps alone.
    set block [ord::get_db_block]
    foreach net_name {VDD VSS} {
        set bterm [$block findBTerm $net_name]
        set pinned {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pinned [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
                set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$shape in $pinned} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin {*}$shape
                $bpin setPlacementStatus FIRM
            }
        }
    }

    # Every layer in use is blocked over the whole outline, pins aside. Over a
    # slice the top keeps to M6 and up.
    if {![info exists dsp_layer]} {
        write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
    } else {
        # DSP SHARE
        # The writer blocks the DSP's tracks along with the rest of the layer
        # and has no option to spare them. scripts/top_abstract.py cuts them
        # out of its blockage again, at the routed layout's blockages.
        write_abstract_lef -bloat_occupied_layers $build/views/${level}_blocked.lef
        set dsp_metal [[ord::get_db_tech] findLayer $dsp_layer]
        set stripes {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $dsp_metal} {
                lappend stripes --stripe [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
            }
        }
        set grid [$block findTrackGrid $dsp_metal]
        set track_x [$grid getGridX]
        set track_offset [ord::dbu_to_microns [lindex $track_x 0]]
        set track_pitch [ord::dbu_to_microns [expr {[lindex $track_x 1] - [lindex $track_x 0]}]]
        set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
        puts [exec $python scripts/top_abstract.py open --layer $dsp_layer --tech $tech_lef \
            --tracks $track_offset $track_pitch {*}$stripes \
            $build/views/${level}_blocked.lef $build/views/$level.lef 2>@1]
    }
} elseif {$::env(VIEW) eq "sdc"} {
    # CONSTRAINTS BY MODE
    # The mode's constraints as the timer holds them, with the sourced files
    # read in and each port budget's reference register resolved on the
    # extracted layout, so that the file stands alone.
    set clock_tree_built 1
    source $kit/setRC.tcl
    read_spef $build/final.spef
    read_sdc constraints/${level}_$::env(MODE).sdc
    write_sdc -no_timestamp $build/views/${level}_$::env(MODE).sdc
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
    # The slice keeps its extraction beside its database. The top's goes into
    # its views folder, since its layout folder belongs to the layout stages.
    set parasitics [expr {$level eq "fsync_slice" ? "$build/views_$corner.spef" : "$build/views/${level}_$corner.spef"}]
    write_spef $parasitics
    read_spef $parasitics
    write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
}
