source flow/settings.tcl

# LAYOUT
# The power grid stage's DEF, read with the LEFs of the level.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build/pdn.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCE
# The solver reads each layer's resistance from the database, which the
# technology LEF leaves empty. The platform's figures per micron of minimum
# width (setRC.tcl), times that width, give it. M8 and M9 have none there.
proc set_layer_rc {args} {
    global tech
    array set option $args
    set name [expr {[info exists option(-layer)] ? $option(-layer) : $option(-via)}]
    set layer [$tech findLayer $name]
    set ohms [expr {1000.0 * $option(-resistance)}]
    if {[$layer getType] eq "ROUTING"} {
        set ohms [expr {$ohms * [ord::dbu_to_microns [$layer getWidth]]}]
    }
    $layer setResistance $ohms
}
proc set_wire_rc {args} {}
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_layer_rc -via V9 -resistance 6.3e-3
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    puts "ir estimate: $name [format %.3f [[$tech findLayer $name] getResistance]] ohm"
}

# MACRO POWER
# The grid is judged before placement, so only the macros draw current: the
# memories at the figures of the requirements, the sensor, and each hardened
# slice at the power of its own sign-off run.
set macro_power [dict create fakeram_256x64 0.004 fakeram7_256x32 0.0025 fakeregfile_128x64 0.003 \
    thermal_droop_sensor 0.0004 fsync_slice 0.0411]
set loads 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_power $master]
        incr loads
    }
}
puts "ir estimate: $loads macros draw current"

# DROP BY NET
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
set figures [open $build/ir_estimate.figures w]
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $build/ir_estimate_$net_name.csv
    set worst 0.0
    set sensor ""
    set csv [open $build/ir_estimate_$net_name.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? 0.63 - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
        if {$instance eq "u_sensor"} {
            set sensor $drop
        }
    }
    close $csv
    puts $figures "ir_estimate_pct_$net_name [format %.2f [expr {100 * $worst / 0.63}]]"
    if {$sensor ne ""} {
        puts $figures "ir_estimate_sensor_pct_$net_name [format %.2f [expr {100 * $sensor / 0.63}]]"
    }
}
close $figures
