# REPORT FILE
set out $::env(FLAT_OUT)
set report $out/report.txt
file mkdir $out
file delete $report

proc section {name} {
    global report
    set channel [open $report a]
    puts $channel "== $name"
    close $channel
}

proc note {text} {
    global report
    set channel [open $report a]
    puts $channel $text
    close $channel
}

# LIBRARIES
# The cells of this corner, the slice's SRAM and the top's macros. The slice
# itself comes as a netlist, so its timing model stays out.
set ::env(LEVEL) fsync_slice
source flow/settings.tcl
source flow/fsync_slice_closing.tcl
set slice_macro_libs $macro_libs
set physical_cells [concat $tap_cell $filler_cells]
set ::env(LEVEL) fsync_top
source flow/settings.tcl
source flow/fsync_top_closing.tcl
set top_macro_libs [lsearch -all -inline -not -glob $macro_libs */$slice_master/*]
lappend physical_cells {*}$filler_cells
foreach lib [concat $cell_libs $slice_macro_libs $top_macro_libs] {
    read_liberty $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design fsync_top

# Every leaf cell but taps and fillers needs a Liberty view. A slice whose
# netlist is missing stays an empty box.
section LINK
set slices [get_cells * -filter "ref_name == $slice_master"]
set leaf_filter "is_hierarchical == 0"
foreach name [lsort -unique $physical_cells] {
    append leaf_filter " && ref_name != $name"
}
set owners [dict create top 0]
foreach instance $slices {
    dict set owners [get_full_name $instance] 0
}
set masters {}
foreach cell [get_cells -hierarchical * -filter $leaf_filter] {
    dict incr masters [get_property $cell ref_name]
    set owner top
    regexp {^([^/]+)/} [get_full_name $cell] -> owner
    if {![dict exists $owners $owner]} {
        set owner top
    }
    dict incr owners $owner
}
foreach instance $slices {
    note "instance [get_full_name $instance] hierarchical [get_property $instance is_hierarchical]"
}
dict for {owner count} $owners {
    note "cells $owner $count"
}
foreach name [lsort [dict keys $masters]] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        note "no_liberty $name [dict get $masters $name]"
    }
}

# PARASITICS
# The top's SPEF ends at the slice pins, and each slice's SPEF is read into
# its own instance.
section PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
set slice_spefs $::env(FLAT_SLICE_SPEFS)
foreach instance $slices {
    set name [get_full_name $instance]
    if {[dict exists $slice_spefs $name]} {
        read_spef -path $name [dict get $slice_spefs $name]
        note "spef $name [dict get $slice_spefs $name]"
    }
}

# Drivers that the SPEFs leave out, by owner. Outputs that drive nothing, such
# as a full adder's unused carry, have no wire and are not counted.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set missing [dict create top {unannotated 0 partial 0}]
foreach instance $slices {
    dict set missing [get_full_name $instance] {unannotated 0 partial 0}
}
set listing [open $out/annotation.txt]
set kind ""
while {[gets $listing line] >= 0} {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set kind [expr {$partial eq "" ? "unannotated" : "partial"}]
        note "found_$kind $count"
        continue
    }
    # The loads of a partly annotated driver are indented further.
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$kind eq "unannotated" && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
        continue
    }
    set owner top
    regexp {^([^/]+)/} $name -> owner
    if {![dict exists $missing $owner]} {
        set owner top
    }
    dict set missing $owner $kind [expr {[dict get $missing $owner $kind] + 1}]
}
close $listing
dict for {owner counts} $missing {
    set nets [llength [get_nets [expr {$owner eq "top" ? "*" : "$owner/*"}]]]
    note "owner $owner nets $nets unannotated [dict get $counts unannotated] partial [dict get $counts partial]"
}

# CONSTRAINTS
# The top's constraints of the mode, as sign-off reads them. The slice is flat
# here, so its clock and inner paths come from the top's clocks, and its port
# budgets do not apply. Budgets count from the mean arrival of the built tree.
set mode $::env(MODE)
set clock_tree_built 1

# Both modes are timed as their constraints state them. The kit's clock gate
# passes the rising clock edge by its default arc, which OpenSTA drops once
# the falling arc's condition ENA + !ENA * SE is held true, so the registers
# behind a gate whose test enable is held at 1 see only falling edges. The
# check's own test holds scan_en at 1, as constraints that hold it in shift
# would, and must then find them.
set test_enable $::env(FLAT_TEST_ENABLE)
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {$test_enable ni {mode high}} {
    error "FLAT_TEST_ENABLE is '$test_enable', not mode or high"
}
read_sdc constraints/fsync_top_$mode.sdc
if {$test_enable eq "high"} {
    set_case_analysis 1 [get_ports scan_en]
}

# The slice's window SRAMs have only a typical view and get twice the cell
# derate, as in the slice's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_master]

# A shorter period than the constraints' serves only the check's own test.
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
    set period $::env(FLAT_PERIOD)
    create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
}
set_propagated_clock [all_clocks]

section CLOCKS
foreach clock [all_clocks] {
    note "clock [get_name $clock] period [get_property $clock period]"
}

section CHECK_SETUP
check_setup -verbose >> $report

# REGISTER CLOCKS
# A register counts as clocked only when both edges of a clock reach its clock
# pin. check_setup counts a pin as unclocked only when no edge at all arrives,
# so a register that sees falling edges alone passes it.
section REGISTERS
note "test_enable $test_enable gates [llength $gates]"
set macro_masters [list $sram_master $score_master $regfile_master $sensor_master]
set tally [dict create]
foreach owner [dict keys $owners] {
    dict set tally $owner {flops 0 latches 0 macros 0 clock_pins 0 unclocked 0 no_clock 0 no_rise 0 no_fall 0}
}

proc owner_of {name} {
    global tally
    set owner top
    regexp {^([^/]+)/} $name -> owner
    return [expr {[dict exists $tally $owner] ? $owner : "top"}]
}

proc arrives {pin property} {
    set value [get_property $pin $property]
    return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

foreach cell [all_registers -cells -edge_triggered] {
    set kind [expr {[get_property $cell ref_name] in $macro_masters ? "macros" : "flops"}]
    dict with tally [owner_of [get_full_name $cell]] {
        incr $kind
    }
}
foreach cell [all_registers -cells -level_sensitive] {
    dict with tally [owner_of [get_full_name $cell]] {
        incr latches
    }
}

set listed 0
foreach pin [all_registers -clock_pins] {
    set missing {}
    if {[llength [get_property $pin clocks]] == 0} {
        lappend missing clock
    }
    if {![arrives $pin arrival_max_rise]} {
        lappend missing rise
    }
    if {![arrives $pin arrival_max_fall]} {
        lappend missing fall
    }
    dict with tally [owner_of [get_full_name $pin]] {
        incr clock_pins
        if {[llength $missing]} {
            incr unclocked
        }
        foreach item $missing {
            incr no_$item
        }
    }
    if {[llength $missing] && $listed < 10} {
        note "unclocked [get_full_name $pin] missing [join $missing ,]"
        incr listed
    }
}
dict for {owner counts} $tally {
    note "owner $owner [join $counts]"
}

# SUMMARY
section SUMMARY
report_worst_slack -max -digits 2 >> $report
report_worst_slack -min -digits 2 >> $report
report_tns -max -digits 2 >> $report
report_tns -min -digits 2 >> $report
note "violators max [sta::endpoint_violation_count max]"
note "violators min [sta::endpoint_violation_count min]"

# WORST PATHS
section SETUP
report_checks -path_delay max -group_path_count 1 -format full -digits 2 >> $report
section HOLD
report_checks -path_delay min -group_path_count 1 -format full -digits 2 >> $report

# SLICE BOUNDARY
# Paths through a slice's input pins come from the top or from another slice,
# paths through its output pins go to the top or to another slice.
section BOUNDARY
set slice_inputs [get_pins -of_objects $slices -filter "direction == input"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
note "pins input [llength $slice_inputs] output [llength $slice_outputs]"
section INTO_SLICE_SETUP
report_checks -path_delay max -through $slice_inputs -group_path_count 1 -format full -digits 2 >> $report
section INTO_SLICE_HOLD
report_checks -path_delay min -through $slice_inputs -group_path_count 1 -format full -digits 2 >> $report
section OUT_OF_SLICE_SETUP
report_checks -path_delay max -through $slice_outputs -group_path_count 1 -format full -digits 2 >> $report
section OUT_OF_SLICE_HOLD
report_checks -path_delay min -through $slice_outputs -group_path_count 1 -format full -digits 2 >> $report

# SCAN ENABLE
# Paths from the scan_en port, which functional mode holds at 0
section SCAN_ENABLE_SETUP
report_checks -path_delay max -from [get_ports scan_en] -group_path_count 1 -format full -digits 2 >> $report
section SCAN_ENABLE_HOLD
report_checks -path_delay min -from [get_ports scan_en] -group_path_count 1 -format full -digits 2 >> $report

# Arrival of scan_en at each slice's pin against the mean clock arrival at
# the registers, for the slice's shift budget. A hierarchical pin has no
# arrival of its own, so the slice's first cells on the net stand for it.
section SCAN_ENABLE_PINS
set mean [mean_clock_arrival clk]
foreach instance [expr {$mode eq "shift" ? $slices : {}}] {
    set slice [get_full_name $instance]
    set latest -1e9
    set earliest 1e9
    foreach pin [get_pins -of_objects [get_nets $slice/scan_en]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    }
    note "pin $slice/scan_en latest [format %.2f [expr {$latest - $mean}]] earliest [format %.2f [expr {$earliest - $mean}]]"
}

# Each functional slice pin against the mean clock arrival at the registers,
# for the slice's port budgets. An input gives the latest and earliest
# arrival at the slice's first cells on its net, an output the setup and hold
# required times at the slice's driver of its net. The scan and mode pins are
# timed in shift (above) and stay out.
section SLICE_PINS
foreach instance [expr {$mode eq "func" ? $slices : {}}] {
    set slice [get_full_name $instance]
    foreach pin [get_pins $slice/*] {
        set name [string range [get_full_name $pin] [string length $slice/] end]
        if {[string match {clk} $name] || [string match {scan_*} $name] || $name eq "test_mode"} continue
        set direction [get_property $pin direction]
        set late -1e9
        set early 1e9
        set found 0
        foreach leaf [get_pins -of_objects [get_nets $slice/$name]] {
            if {[get_property $leaf is_hierarchical]} continue
            if {$direction eq "input" && [get_property $leaf direction] eq "input"} {
                set late [expr {max($late, [get_property $leaf arrival_max_rise], [get_property $leaf arrival_max_fall])}]
                set early [expr {min($early, [get_property $leaf arrival_min_rise], [get_property $leaf arrival_min_fall])}]
                incr found
            } elseif {$direction eq "output" && [get_property $leaf direction] eq "output"} {
                # The required time of an edge is its arrival plus its slack.
                set setup 1e9
                set hold -1e9
                foreach edge {rise fall} {
                    set setup [expr {min($setup, [get_property $leaf arrival_max_$edge] + [get_property $leaf slack_max_$edge])}]
                    set hold [expr {max($hold, [get_property $leaf arrival_min_$edge] - [get_property $leaf slack_min_$edge])}]
                }
                set late $setup
                set early $hold
                incr found
            }
        }
        if {!$found} {
            note "port $slice/$name $direction none"
            continue
        }
        note "port $slice/$name $direction [format %.2f [expr {$late - $mean}]] [format %.2f [expr {$early - $mean}]]"
    }
}

# TYPICAL-ONLY MACROS
# The SRAMs and register files have one typical view for every corner, so a
# slack on their paths is an estimate.
section MACROS
set macros [get_cells -hierarchical * -filter "ref_name == $sram_master || ref_name == $score_master || ref_name == $regfile_master"]
note "macros [llength $macros]"
section MACRO_SETUP
report_checks -path_delay max -from $macros -group_path_count 1 -format full -digits 2 >> $report
report_checks -path_delay max -to $macros -group_path_count 1 -format full -digits 2 >> $report
section MACRO_HOLD
report_checks -path_delay min -from $macros -group_path_count 1 -format full -digits 2 >> $report
report_checks -path_delay min -to $macros -group_path_count 1 -format full -digits 2 >> $report

section END
