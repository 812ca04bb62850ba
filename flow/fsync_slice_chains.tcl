# CHAIN GROUPS
# The flops split at the median x, chain 0 taking the west half and chain 1 the
# east half. Both start at their scan_in pin in the middle of the south edge
# and snake outwards in bands of 10 um.
set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [scan_flops $block]]
set half [expr {[llength $flops] / 2}]
set groups [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set scan_in_net [$port getNet]
    if {$scan_in_net eq "NULL"} {
        set scan_in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $scan_in_net
    }
    set pin_x [[[lindex [$port getBPins] 0] getBBox] xMin]
    set order [serpentine_order [lindex $groups $chain] [ord::microns_to_dbu 10] $pin_x]
    set length [stitch_chain $block $order $scan_in_net "scan_out\[$chain\]"]
    puts "scan chain $chain: $length flops"
}
