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
global_connect
