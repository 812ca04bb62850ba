source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# DESIGN
# The routed top comes in as DEF, because reading its database in this
# session crashed the router.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build/eco_patched.def
set block [ord::get_db_block]

# NETS TO ROUTE
set eco_nets [dict create]
set listing [open $build/eco_nets.txt]
foreach name [split [read $listing] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name is not in the patched DEF"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "eco_route: net $name is not a signal net"
    }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
        error "eco_route: net $name still has wiring"
    }
    dict set eco_nets $name $net
}
close $listing
if {![dict size $eco_nets]} {
    error "eco_route: $build/eco_nets.txt lists no net"
}

# RULE SPACING
# The router keeps no non-default spacing from special wiring. Each rule
# segment of a held net (its tapers aside) therefore gets a wider copy, grown
# by the rule's extra spacing, so that the minimum spacing from the copy is the
# rule's spacing from the wire. The copies stay in the scratch session.
proc rule_keepouts {wire rule swire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    set ruled 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set ruled 0
            set last {}
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set layer [$decoder getLayer]
            set layer_rule [$rule getLayerRule $layer]
            if {$ruled && [llength $last] && $layer_rule ne "NULL"} {
                set grow [expr {[$layer_rule getWidth] / 2 + [$layer_rule getSpacing] - [$layer getSpacing]}]
                lassign $last x1 y1
                lassign $point x2 y2
                odb::dbSBox_create $swire $layer \
                    [expr {min($x1, $x2) - $grow}] [expr {min($y1, $y2) - $grow}] \
                    [expr {max($x1, $x2) + $grow}] [expr {max($y1, $y2) + $grow}] NONE
                incr count
            }
            set last $point
        }
    }
    return $count
}

# HELD NETS
# Every other net becomes special, its wires and vias copied shape by shape
# into special wiring. The router moves regular wires to make way, FIXED or
# dont_touch ones too, and treats special wiring as fixed metal.
set held 0
set held_shapes 0
set keepouts 0
set keepout_nets [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $eco_nets [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco_route: net [$net getName] has no wiring and is not listed"
        }
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        incr keepouts [rule_keepouts $wire $rule $swire]
        dict set keepout_nets [$net getName] 1
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as special wiring ($held_shapes shapes, $keepouts rule keep-outs)"
puts "eco_route: [dict size $eco_nets] nets to route"

# ROUTE
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : $signal_layers}]
if {![regexp {^(M\d+)-(M\d+)$} $eco_layers -> bottom_layer top_layer]} {
    error "eco_route: ECO_LAYERS must be a range such as M2-M5, not $eco_layers"
}
set_routing_layers -signal $eco_layers -clock $eco_layers

# Without -allow_congestion, any overflow stops the run here.
global_route -congestion_report_file $build/eco_route.congestion -verbose

file delete -force $build/route.drc
detailed_route -output_drc $build/route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# VIOLATIONS
# The final check also counts faults between held nets at the rule keep-outs,
# which stay in this session. Those are left out, and every other violation
# counts. A missing report fails, since the route was then never checked.
if {![file exists $build/route.drc]} {
    error "eco_route: the router wrote no violation report"
}
set report [open $build/route.drc]
set text [read $report]
close $report
set violations 0
set keepout_faults 0
foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set routed 0
    set keepout 0
    foreach source [regexp -all -inline {\S+} $sources] {
        set name [string range $source 4 end]
        if {[string match net:* $source] && [dict exists $eco_nets $name]} {
            set routed 1
        }
        if {[string match net:* $source] && [dict exists $keepout_nets $name]} {
            set keepout 1
        }
    }
    if {$keepout && !$routed} {
        incr keepout_faults
    } else {
        incr violations
    }
}
if {$violations + $keepout_faults != [regexp -all -line {^violation type} $text]} {
    error "eco_route: $build/route.drc has violations without sources"
}
puts "eco_route: $keepout_faults violations at rule keep-outs of held nets, left out"
if {$violations} {
    error "eco_route: $violations violations on the routed nets, see $build/route.drc"
}
dict for {name net} $eco_nets {
    if {[$net getWire] eq "NULL"} {
        error "eco_route: net $name has no wiring after routing"
    }
}
puts "eco_route: [dict size $eco_nets] nets routed on $eco_layers with no violation"

# SAVE
write_def $build/eco_scratch.def
