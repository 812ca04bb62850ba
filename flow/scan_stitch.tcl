# Orders flops in vertical bands of band_width, up one band and down the next,
# starting with the band nearest start_x. An even number of bands ends the
# chain at the same edge where it started.
proc serpentine_order {flops band_width start_x} {
    set placed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend placed [list $flop $x $y]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bands [expr {max(2, 2 * int(ceil(($right - $left + 1) / (2.0 * $band_width))))}]
    set width [expr {($right - $left + 1) / double($bands)}]
    set west_first [expr {abs($start_x - $left) <= abs($start_x - $right)}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set index [expr {$west_first ? $band : $bands - 1 - $band}]
        set members {}
        foreach entry $placed {
            lassign $entry flop x y
            if {min($bands - 1, int(($x - $left) / $width)) == $index} {
                lappend members $entry
            }
        }
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 2 $members] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# Links the chain in the given order. SDFH has only QN, so the chain inverts at
# every flop, which the shift test takes into account.
proc stitch_chain {block flops scan_in_net scan_out_port} {
    set previous $scan_in_net
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }
    set port [$block findBTerm $scan_out_port]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unloaded_ties $block $tied
    return [llength $flops]
}

# The RTL ties each scan output low until the chains exist. The tie cell then
# drives nothing and goes.
proc remove_unloaded_ties {block net} {
    if {$net eq "NULL"} return
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} return
    foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
