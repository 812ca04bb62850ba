set input_db $::env(ECO_START)
set clock_tree_built 1
source flow/open_corners.tcl
source $build/patch.tcl
source tools/eco_hooks.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# START
# Every cell of the released top keeps its place. Its status is restored after
# the new cells are legalized around it.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_count [dict size $start_status]

proc patch_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the routed top"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin has no net"
            }
            return $net
        }
        default {
            error "eco: reference $reference is not handled"
        }
    }
}

proc patch_pin {reference} {
    global block
    lassign $reference kind name pin
    set inst [$block findInst $name]
    if {$kind ne "pin" || $inst eq "NULL"} {
        error "eco: sink $reference is not in the routed top"
    }
    return [$inst findITerm $pin]
}

global_route -start_incremental

# SINKS
# Each changed register input leaves its old net, whose wires go.
set touched_nets [dict create]
set old_sink_nets {}
foreach sink $eco_sinks {
    lassign $sink target reference
    set iterm [patch_pin $target]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        lappend old_sink_nets [$old_net getName]
        dict set touched_nets [$old_net getName] 1
    }
    $iterm disconnect
}

# NEW REGISTERS
# Each is built as the scan flop of its synthesized master, as the scan swap
# builds the others.
set new_insts {}
set new_registers {}
foreach register $eco_registers {
    lassign $register name master data output
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge drive vt]} {
        error "eco: register $name has no scan twin ($master)"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    [$inst findITerm D] connect [patch_net $data]
    [$inst findITerm QN] connect [patch_net [list new $output]]
    lappend new_insts $inst
    lappend new_registers $inst
}

# NEW LOGIC
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $connections {
        set net [patch_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched_nets [$net getName] 1
    }
    lappend new_insts $inst
}
foreach sink $eco_sinks {
    lassign $sink target reference
    set net [patch_net $reference]
    [patch_pin $target] connect $net
    dict set touched_nets [$net getName] 1
}

# UNLOADED LOGIC
# Cells of the released top that drove only the old register inputs stay
# where they are, with no load, since the frozen placement holds every
# released cell. They are counted back to the first cell that still has a load.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set unloaded [dict create]
set pending $old_sink_nets
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    set live 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $unloaded [[$iterm getInst] getName]]} {
            set live 1
        }
    }
    if {$live || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG|TIE)} [$master getName]]} continue
        if {[dict exists $unloaded [$driver getName]]} continue
        dict set unloaded [$driver getName] 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [[$input getNet] getName]
            }
        }
    }
}

# FIRST PLACES
# Each new cell starts at the mean place of the released cells on its nets,
# or of new cells already placed, and is legalized from there.
set unplaced $new_insts
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set still {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                if {[lsearch -exact $unplaced $neighbour] >= 0} continue
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            lappend still $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $still
}
if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells reach no placed cell, [[lindex $unplaced 0] getName] first"
}

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new flop takes the clock leaf and scan enable of the nearest flop of
# the top, and follows it in its chain.
proc nearest_flop {inst} {
    global block new_registers
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach other [$block getInsts] {
        if {![regexp {^SDF} [[$other getMaster] getName]]} continue
        if {[lsearch -exact $new_registers $other] >= 0} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

foreach inst $new_registers {
    set neighbour [nearest_flop $inst]
    set clock_net [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    dict set touched_nets [$clock_net getName] 1
    dict set touched_nets [[[$neighbour findITerm SE] getNet] getName] 1

    set chain_net [[$neighbour findITerm QN] getNet]
    set next NULL
    foreach iterm [$chain_net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {([regexp {^SDF} [$master getName]] && $pin eq "SI") || ([regexp {^DLL} [$master getName]] && $pin eq "D")} {
            set next $iterm
        }
    }
    if {$next eq "NULL"} {
        error "eco: [$neighbour getName] has no successor in its scan chain"
    }
    [$inst findITerm SI] connect $chain_net
    set output_net [[$inst findITerm QN] getNet]
    $next disconnect
    $next connect $output_net
    dict set touched_nets [$chain_net getName] 1
    dict set touched_nets [$output_net getName] 1
    puts "eco: [$inst getName] clocked and chained after [$neighbour getName], before [[$next getInst] getName]"
}
global_connect

# LEGALIZATION
# Only the new cells move. The released ones are locked around them until the
# repairs are placed, since repair_design also moves the drivers it touches.
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement

# REPAIR ON THE CHANGED NETS
# Sizing and buffering touch only the new cells and the nets that changed.
foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $start_status [$inst getName]]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch [expr {![dict exists $touched_nets [$net getName]]}]
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
set stage eco_global_route
set timed 1
source flow/report.tcl
corner_figures $build/eco_global_route.figures

global_route -start_incremental
repair_design
repair_timing_in_place -setup -setup_margin $setup_margin
repair_timing_in_place -hold -hold_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

# REROUTE
# Nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
regexp {^(M\d+)-(M\d+)$} $signal_layers -> bottom_layer top_layer
detailed_route -output_drc $build/route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# FILL
filler_placement $filler_cells
global_connect
check_placement

# FIGURES
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr added
    }
}
set figures [open $build/eco.figures w]
puts $figures "cells_added $added"
puts $figures "cells_unloaded [dict size $unloaded]"
puts $figures "registers_added [llength $new_registers]"
puts $figures "nets_rerouted $rerouted"
close $figures
set listing [open $build/eco.unloaded w]
puts $listing [join [lsort [dict keys $unloaded]] \n]
close $listing

# SAVE
write_db $build/route.odb
