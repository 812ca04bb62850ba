set input_db pdn.odb
source flow/open.tcl
set block [ord::get_db_block]

# RESISTANCE ABOVE M7
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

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
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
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
