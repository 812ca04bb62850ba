# FIGURES
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set figures [open $build/$stage.figures w]
puts $figures "stage $stage"
puts $figures "cells $cells"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
puts $figures "core_area_um2 [format %.1f $core_area]"
puts $figures "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $figures "slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]"
if {$timed} {
    puts $figures "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $figures "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $figures "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}
close $figures

if {$timed} {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/$stage.paths
    report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 \
        -fields {fanout} -digits 1 > $build/$stage.internal
    report_checks -path_delay min -group_path_count 5 -digits 1 > $build/$stage.hold
}
