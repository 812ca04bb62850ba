# CHAIN GROUPS
# Each of the eight chains runs through one slice chain. scan_in[2k+j] feeds one
# eighth of the top's flops, then a lockup latch, then chain j of slice k, whose
# scan_out already drives scan_out[2k+j]. The top's flops are split by x into
# eight groups, the west four for the west slices (S0, S1) and the east four for
# the east slices (S2, S3).
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]
set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [scan_flops $block]]
set count [llength $flops]
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $slice_master"] {get_full_name $cell}]]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set group [lrange $flops $first $last]
    set slice [$block findInst [lindex $slices [expr {$chain / 2}]]]
    set slice_input [$slice findITerm "scan_in\[[expr {$chain % 2}]\]"]

    # The port's net reaches the slice straight in the RTL, and the chain takes it over.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set scan_in_net [$port getNet]
    $slice_input disconnect

    # A latch open while clk is low hands the last top bit to the slice half a
    # cycle later, so the slice's later clock cannot race it.
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    set lockup_output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$lockup findITerm CLK] connect $clock_net
    [$lockup findITerm Q] connect $lockup_output
    $slice_input connect $lockup_output

    set pin_x [[[lindex [$port getBPins] 0] getBBox] xMin]
    set order [serpentine_order $group [ord::microns_to_dbu 10] $pin_x]
    set previous $scan_in_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    [$lockup findITerm D] connect $previous
    puts "scan chain $chain: [llength $order] top flops, lockup latch, [$slice getName] chain [expr {$chain % 2}]"
}

# SENSOR CAPTURE LEGS
# Each flop at the sensor's outputs reaches the logic through the functional
# leg of its test multiplexer, which test_mode blocks in test, and through its
# neighbour's test leg (rtl/fsync_sensor_if.sv). A repair buffer that took the
# functional leg alone off such a net would drive a net that no scan flop
# observes, and the SCOAP check fails on it. So each flop's scan path leaves
# through a buffer of its own, whose net repairs may still split, and the nets
# from the flop through inverters and buffers to the logic are kept from
# repair: hold and setup repairs then work behind the multiplexers, where the
# nets are observable in both modes.
set capture_flops {}
foreach inst [$block getInsts] {
    if {[string match "u_sensor_if.*_capture*" [$inst getName]]} {
        lappend capture_flops $inst
    }
}
if {[llength $capture_flops] != 19} {
    error "sensor capture legs: [llength $capture_flops] capture flops found, 19 expected"
}
set scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_buffers 0
set kept_nets 0
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $capture_flops] {
    set flop_net [[$flop findITerm QN] getNet]
    foreach iterm [$flop_net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI"} continue
        set buffer [odb::dbInst_create $block $scan_buffer_master "sensor_scan_buffer_$scan_buffers"]
        set scan_net [odb::dbNet_create $block "sensor_scan_$scan_buffers"]
        $iterm disconnect
        $iterm connect $scan_net
        [$buffer findITerm A] connect $flop_net
        [$buffer findITerm Y] connect $scan_net
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        incr scan_buffers
    }
    set queue [list $flop_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        $net setDoNotTouch 1
        incr kept_nets
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match "sensor_scan_buffer_*" [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![string match "INV*" $master] && ![string match "BUF*" $master]} continue
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
puts "sensor capture legs: [llength $capture_flops] flops, $scan_buffers scan buffers, $kept_nets nets kept from repair"
global_connect
