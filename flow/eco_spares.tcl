set input_db $::env(ECO_START)
set clock_tree_built 1
source flow/open_corners.tcl
source $build/patch_spares.tcl
set block [ord::get_db_block]

# START
set start_cells {}
foreach inst [$block getInsts] {
    lappend start_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc spare_net {reference} {
    global block
    lassign $reference kind name
    set net [$block findNet $name]
    switch $kind {
        net {
            if {$net eq "NULL"} {
                error "eco: no net $name in the routed top"
            }
        }
        new {
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        default {
            error "eco: reference $reference is not handled"
        }
    }
    return $net
}

# Every net that gains or loses a pin is routed again. The spares and their
# ties are dont_touch, which is lifted for the rewiring and set again after.
set touched [dict create]
set held {}
proc reconnect {iterm net} {
    global touched held
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}

proc spare_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "eco: $name is no spare cell of the routed top"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "eco: spare $name already drives [[$iterm getNet] getName]"
        }
    }
    return $inst
}

# SPARE GATES
foreach gate $eco_spare_gates {
    lassign $gate name pins output_pin output
    set inst [spare_inst $name]
    foreach {pin reference} $pins {
        reconnect [$inst findITerm $pin] [spare_net $reference]
    }
    reconnect [$inst findITerm $output_pin] [spare_net [list new $output]]
}

# CHANGED REGISTER INPUTS
foreach sink $eco_spare_sinks {
    lassign $sink name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the routed top"
    }
    reconnect [$inst findITerm $pin] [spare_net [list new $net]]
}

# NEW REGISTERS ON SPARE FLOPS
# The spare flop's clock is already a leaf of the tree. It takes the scan
# enable of the nearest flop on the same clock net and follows it in its chain.
proc nearest_flop {inst} {
    global block
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    set best NULL
    set best_distance 0
    foreach iterm [$clock getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} continue
        if {[string match spare_* [$other getName]]} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no flop shares the clock net [$clock getName] of [$inst getName]"
    }
    return $best
}

set stitched {}
foreach register $eco_spare_registers {
    lassign $register name logical data output
    set inst [spare_inst $name]
    reconnect [$inst findITerm D] [spare_net $data]
    reconnect [$inst findITerm QN] [spare_net [list new $output]]

    set neighbour [nearest_flop $inst]
    reconnect [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
    set chain_net [[$neighbour findITerm QN] getNet]
    set next NULL
    foreach iterm [$chain_net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* [$master getName]] && $pin eq "SI") || ([string match DLL* [$master getName]] && $pin eq "D")} {
            set next $iterm
        }
    }
    if {$next eq "NULL"} {
        error "eco: [$neighbour getName] has no successor in its scan chain"
    }
    reconnect [$inst findITerm SI] $chain_net
    reconnect $next [[$inst findITerm QN] getNet]
    lappend stitched "$logical on $name, after [$neighbour getName], before [[$next getInst] getName]"
    puts "eco: $logical on $name, chained after [$neighbour getName] and before [[$next getInst] getName]"
}

foreach object $held {
    $object setDoNotTouch 1
}

# NO CELL ADDED, REMOVED, MOVED OR RESIZED
set end_cells {}
foreach inst [$block getInsts] {
    lappend end_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[lsort $start_cells] ne [lsort $end_cells]} {
    error "eco: the cells changed; a metal-only ECO changes connections only"
}

# WIRES
# The touched nets lose their wiring. Those left with one pin need none.
set routed_nets {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} {
        error "eco: net $name is not a signal net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1} {
        lappend routed_nets $name
    }
}
set listing [open $build/eco_nets.txt w]
puts $listing [join $routed_nets \n]
close $listing
set listing [open $build/eco_touched.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

# UNLOADED LOGIC
# Cells of the start that fed only the moved register inputs keep their
# place with no load, since the base layers stay. They are listed back to the
# first cell that still has a load.
proc has_load {net} {
    global unloaded
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $unloaded [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}
set unloaded [dict create]
set pending [dict keys $touched]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [has_load $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|ICG|TIE)} $master]} continue
        if {[string match spare_* [$driver getName]] || [dict exists $unloaded [$driver getName]]} continue
        dict set unloaded [$driver getName] 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [[$input getNet] getName]
            }
        }
    }
}
set listing [open $build/eco.unloaded w]
puts $listing [join [lsort [dict keys $unloaded]] \n]
close $listing
write_def $build/eco_patched.def
write_db $build/eco_patched.odb

# FIGURES
set figures [open $build/eco.figures w]
puts $figures "spare_gates [llength $eco_spare_gates]"
puts $figures "spare_registers [llength $eco_spare_registers]"
puts $figures "pins_moved [llength $eco_spare_sinks]"
puts $figures "nets_touched [dict size $touched]"
puts $figures "nets_rerouted [llength $routed_nets]"
puts $figures "cells_unloaded [dict size $unloaded]"
foreach line $stitched {
    puts $figures "stitched $line"
}
close $figures
