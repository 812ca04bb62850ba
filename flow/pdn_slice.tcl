set input_db floorplan.odb
source flow/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M1 and M2 follow the rails, and M5 straps run north to south over the whole
# core. The straps are the slice's supply pins, which the top joins from M6.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# SRAM GRIDS
# The SRAM supplies are M4 bars across the macro, which M5 straps take by V4.
# Each SRAM gets a grid of its own whose straps lie on the lines of the cell
# grid's straps, so that each strap runs on over the SRAM.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set offset [expr {fmod($core_left + $strap_offset - $left + 100 * $strap_pitch, $strap_pitch)}]
    define_pdn_grid -name "sram $name" -macro -instances "^[regsub -all {[][\\]} $name .]\$" \
        -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_stripe -grid "sram $name" -layer $strap_layer -width $strap_width -pitch $strap_pitch \
        -offset $offset -extend_to_boundary
    add_pdn_connect -grid "sram $name" -layers [list M4 $strap_layer]
}

# The grids keep one spacing apart, which leaves a gap of 72 nm in every strap
# at the SRAM edge. pdngen warns of the parts cut off there, and the gaps are
# closed on the same line below.
pdngen -skip_trim

set strap_metal [[ord::get_db_tech] findLayer $strap_layer]
set largest_gap [ord::microns_to_dbu 0.2]
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        set straps {}
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $strap_metal} {
                lappend straps $box
            }
        }
        foreach upper $straps {
            foreach lower $straps {
                if {[$upper xMin] != [$lower xMin] || [$upper xMax] != [$lower xMax]} continue
                set gap [expr {[$upper yMin] - [$lower yMax]}]
                if {$gap > 0 && $gap <= $largest_gap} {
                    odb::dbSBox_create $wire $strap_metal [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin] STRIPE
                }
            }
        }
    }
}

# SUPPLY PINS
# pdngen makes pins of the cell grid's straps only. Each strap line, over the
# SRAMs too, becomes pins from the bottom of the core to the top, so that the
# top's M6 straps join it where the SRAMs draw their current as well. The
# drop analysis takes a block's current at the middle of each pin shape, so a
# line is cut into shapes of one M6 period: with one shape a line, all 41 mW
# of the slice entered the top's grid along the slice's middle row.
set piece [ord::microns_to_dbu $pin_piece]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set port [lindex [$net getBTerms] 0]
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    set lines [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $strap_metal} continue
            set key [list [$box xMin] [$box xMax]]
            if {[dict exists $lines $key]} {
                lassign [dict get $lines $key] bottom top
                dict set lines $key [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
            } else {
                dict set lines $key [list [$box yMin] [$box yMax]]
            }
        }
    }
    set shapes 0
    dict for {key span} $lines {
        lassign $span bottom top
        for {set low $bottom} {$low < $top} {incr low $piece} {
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $strap_metal [lindex $key 0] $low [lindex $key 1] [expr {min($low + $piece, $top)}]
            $pin setPlacementStatus FIRM
            incr shapes
        }
    }
    puts "$net_name: [dict size $lines] strap lines in $shapes pin shapes"
}

check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $build/pdn.odb
write_def $build/pdn.def
