set input_db floorplan.odb
source flow/open.tcl
set block [ord::get_db_block]

proc strap {grid layer settings} {
    lassign $settings width pitch offset spacing
    if {$spacing eq ""} {
        add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset
    } else {
        add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing
    }
}

# Regular expression for exactly one instance name.
proc instance_pattern {name} {
    return "^[regsub -all {[][\\]} $name .]\$"
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps on M5 and M6 over the spine and the channels, and
# the mesh of M7, M8 and M9 over the whole outline.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SLICE GRIDS
# Each slice's supply pins are its M5 straps. M6 straps cross them, and M7
# straps on the free DSP tracks carry them up to the M8 mesh. A slice's M7
# offset counts from its own edge, and the cell grid's from the core's edge,
# one margin into the die. Each slice gets a grid of its own whose offset puts
# its M7 straps on the lines of the cell grid's.
lassign $m7_strap m7_width m7_pitch m7_offset m7_spacing
foreach slice [get_cells -filter "ref_name == $slice_master"] {
    set name [get_full_name $slice]
    set left [expr {[ord::dbu_to_microns [[[$block findInst $name] getBBox] xMin]] - $core_margin}]
    set offset [expr {fmod($m7_offset - $left + 100 * $m7_pitch, $m7_pitch)}]
    define_pdn_grid -name "slice $name" -macro -instances [instance_pattern $name] -voltage_domains CORE
    strap "slice $name" M6 $m6_strap
    add_pdn_stripe -grid "slice $name" -layer M7 -width $m7_width -pitch $m7_pitch -offset $offset \
        -spacing $m7_spacing
    add_pdn_connect -grid "slice $name" -layers {M5 M6}
    add_pdn_connect -grid "slice $name" -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid "slice $name" -layers {M7 M8}
}

# SPINE MACRO GRIDS
# The SRAM and register file supplies are M4 bars. M5 straps over them take
# them by V4 and reach the M6 straps of the cell grid. At the cell grid's
# pitch only one VDD strap crossed a register file, which then dropped 6%, so
# the straps over the memories are five times as dense.
define_pdn_grid -name memories -macro -cells "^($score_master|$regfile_master)\$" -voltage_domains CORE
strap memories M5 $macro_m5_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# SENSOR GRID
# The sensor's VDD and VSS are M4 bars under its M5 signal pins. M5 straps over
# it take them by V4 and meet the M6 straps of the cell grid.
define_pdn_grid -name sensor -macro -cells "^$sensor_master\$" -voltage_domains CORE
strap sensor M5 $m5_strap
add_pdn_connect -grid sensor -layers {M4 M5}
add_pdn_connect -grid sensor -layers {M5 M6}

pdngen

# M7 STRAPS AGAINST THE DSP TRACKS
# A strap on the DSP's blocked tracks would be dropped later, so both nets
# must keep their M7 straps clear of every blockage.
set m7_metal [[ord::get_db_tech] findLayer M7]
set blockages {}
set m7_straps [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7_metal} {
        lappend blockages [list [$box xMin] [$box xMax]]
    }
}
foreach net_name {VDD VSS} {
    set straps 0
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7_metal} continue
            incr straps
            foreach blockage $blockages {
                lassign $blockage low high
                if {[$box xMax] > $low && [$box xMin] < $high} {
                    error "$net_name M7 strap at x [ord::dbu_to_microns [$box xMin]] lies on a DSP track"
                }
            }
        }
    }
    dict set m7_straps $net_name $straps
    puts "$net_name: $straps M7 strap segments clear of the DSP tracks"
}
if {[dict get $m7_straps VDD] == 0 || [dict get $m7_straps VDD] != [dict get $m7_straps VSS]} {
    error "VDD and VSS need the same number of M7 straps: $m7_straps"
}

check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $build/pdn.odb
write_def $build/pdn.def
