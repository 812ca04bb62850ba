# PATHS BY CLASS
# The worst setup path of each class of paths at one stage of a level, at the
# slow corner, under the functional constraints as the flow reads them. STAGE
# names the stage's database: place (ideal clocks, placement parasitics), cts
# (tree built, placement parasitics) or final (extracted). The table goes to
# STAGE.groups and each class's worst path in full to STAGE.group_paths.
set stage $::env(STAGE)
set input_db $stage.odb
if {$stage ne "place"} {
    set clock_tree_built 1
}
source flow/open.tcl
if {$stage eq "final"} {
    read_spef $build/final.spef
} else {
    estimate_parasitics -placement
}

# CLASSES
# A class is the arguments of report_checks that select its paths.
proc registers {pattern} {
    get_cells -quiet $pattern -filter "is_sequential == 1"
}
set data_inputs [get_ports -quiet * -filter "direction == input && name != clk && name != scan_en"]
if {$level eq "fsync_top"} {
    set classes [list \
        "decoder log and antilog tables" [list -to [registers u_confirm.u_decoder.*]] \
        "confirmation store"             [list -to [registers u_confirm.u_store.*]] \
        "combine"                        [list -to [registers u_combine.*]] \
        "broadcast and fan-out to slices" [list -to [get_pins u_slice*/in_*]] \
        "slice outputs to the spine"     [list -from [get_pins u_slice*/out_*]] \
        "score table"                    [list -to [registers u_score.*]] \
        "scheduler"                      [list -to [registers u_scheduler.*]] \
        "row input"                      [list -to [registers u_input.*]] \
        "row output"                     [list -to [registers u_output.*]] \
        "configuration"                  [list -to [registers u_cfg.*]] \
        "lock"                           [list -to [registers u_lock.*]] \
        "sensor crossings to clk"        [list -from [get_clocks sensor_clk] -to [get_clocks clk]] \
        "sensor crossings from clk"      [list -from [all_registers -clock clk] -to [get_clocks sensor_clk]] \
        "scan enable (flow's multicycle)" [list -from [get_ports scan_en]] \
        "input ports"                    [list -from $data_inputs] \
        "output ports"                   [list -to [all_outputs]] \
    ]
} else {
    set classes [list \
        "slot accumulators"              [list -to [registers g_slot*]] \
        "window and its reads"           [list -to [registers u_window.*]] \
        "row syndromes"                  [list -to [registers u_rowsyn.*]] \
        "window SRAM inputs"             [list -to [get_cells -filter "is_memory == 1" *]] \
        "input ports"                    [list -from $data_inputs] \
        "output ports"                   [list -to [all_outputs]] \
    ]
}

set table [open $build/$stage.groups w]
puts $table [format "%-34s %9s  %s" class "slack_ps" "startpoint -> endpoint"]
set detail [open $build/$stage.group_paths w]
close $detail
foreach {name selection} $classes {
    set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "class '$name' has no path"
    }
    set worst [lindex $paths 0]
    set start [get_full_name [$worst startpoint]]
    set end [get_full_name [$worst endpoint]]
    puts $table [format "%-34s %9.1f  %s -> %s" $name [sta::time_sta_ui [$worst slack]] $start $end]
    with_output_to_variable text {report_checks -path_delay max {*}$selection -group_path_count 1 -fields {fanout cap slew} -digits 1}
    set detail [open $build/$stage.group_paths a]
    puts $detail "== $name\n$text"
    close $detail
}
close $table
puts [exec cat $build/$stage.groups]
