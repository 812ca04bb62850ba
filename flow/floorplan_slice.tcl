source flow/open.tcl

# DIE AND ROWS
set row_height 0.27
set site_width 0.054
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit/openRoad/make_tracks.tcl

# WINDOW SRAMS
# Banks 0 and 1 face each other across the west channel, banks 2 and 3 across
# the east one. The SRAM pins are all on one edge, so the first of each pair is
# mirrored to turn its pins into the channel. Each SRAM then moves inwards and
# down by less than a track, onto the M4 tracks.
set block [ord::get_db_block]
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master"] {get_full_name $cell}]]
if {[llength $srams] != 4} {
    error "expected four $sram_master instances, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set sram_y [expr {$core_top - $sram_height}]
set east_pair_left [expr {$core_right - 2 * $sram_width - $sram_channel}]
set sram_slots [list \
    [list $core_left MY] \
    [list [expr {$core_left + $sram_width + $sram_channel}] R0] \
    [list $east_pair_left MY] \
    [list [expr {$east_pair_left + $sram_width + $sram_channel}] R0]]
set sram_rounding [list {x up y down} {x up y down} {x down y down} {x down y down}]
foreach sram $srams slot $sram_slots rounding $sram_rounding {
    lassign $slot x orientation
    place_macro -macro_name $sram -location [list $x $sram_y] -orientation $orientation -exact
    snap_pins_to_tracks $sram $rounding
    [$block findInst $sram] setPlacementStatus FIRM
}

# PINS
# Row columns 0 to 31 take the west third of the edge and 32 to 63 the east
# third, each input bit beside its read bit. Controls, slots, syndromes and the
# clock and test ports fill the middle, so that the syndrome pins lie equally
# far from the spine centre in all four placements.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}

proc interleaved_columns {first last} {
    set names {}
    for {set column $first} {$column <= $last} {incr column} {
        lappend names "in_data\[$column\]" "out_rd_data\[$column\]"
    }
    return $names
}

set west_columns [interleaved_columns 0 31]
set east_columns [interleaved_columns 32 63]
set middle [port_names {
    in_valid in_wr_addr* in_rd_en in_rd_addr*
    in_clear* in_accum* in_eval* in_col* in_h*
    clk rst_n test_mode scan_en scan_in* scan_out*
    in_bcast* out_partial* out_syn* out_verdict*
    in_absorb in_syn_en in_syn_slot* in_syn_xor
    in_corr_valid* in_corr_col* in_corr_mask*
}]

set all_ports [lmap port [get_ports *] {get_full_name $port}]
set placed [concat $west_columns $middle $east_columns]
foreach port $all_ports {
    if {[lsearch -exact $placed $port] < 0} {
        error "port $port has no place in the pin order"
    }
}

set track_offset 0.012
set track_pitch 0.048
proc on_track {x} {
    global track_offset track_pitch
    expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}
}

# A pin closer than strap_clearance to an M5 supply strap takes the place of
# the strap's via to the bottom rail, and pdngen drops that via. With 16 of 29
# straps cut off the bottom VSS rail, sign-off read 0.97% of drop there. So a
# pin moves on to the first track past the clearance, and later pins follow.
set strap_lines_left [expr {$core_left + $strap_offset}]
set strap_lines_pitch [expr {$strap_pitch / 2}]
set last_pin_x -1.0

proc clear_of_straps {x} {
    global strap_lines_left strap_lines_pitch strap_clearance track_pitch
    while 1 {
        set line [expr {$strap_lines_left + round(($x - $strap_lines_left) / $strap_lines_pitch) * $strap_lines_pitch}]
        if {abs($x - $line) >= $strap_clearance} {
            return $x
        }
        set x [expr {$x + $track_pitch}]
    }
}

proc place_row {names left right} {
    global pin_layer pin_depth last_pin_x control_pin_pitch
    set step [expr {($right - $left) / [llength $names]}]
    set x [expr {$left + $step / 2}]
    foreach name $names {
        set pin_x [on_track [expr {max($x, $last_pin_x + $control_pin_pitch)}]]
        set pin_x [clear_of_straps $pin_x]
        place_pin -pin_name $name -layer $pin_layer -location [list $pin_x [expr {$pin_depth / 2}]] \
            -pin_size [list 0.024 $pin_depth]
        set last_pin_x $pin_x
        set x [expr {$x + $step}]
    }
}

set middle_width [expr {[llength $middle] * $control_pin_pitch}]
set middle_left [expr {($die_width - $middle_width) / 2}]
set middle_right [expr {$middle_left + $middle_width}]
place_row $west_columns [expr {$core_left + 1}] $middle_left
place_row $middle $middle_left $middle_right
place_row $east_columns $middle_right [expr {$core_right - 1}]

# PORT REGISTERS
# Every slice input is registered at the edge and every output leaves a
# register. The registers next to the ports (through one gate at most) are held
# in a band along the pin edge, each in the stretch of the band above its pin.
# Reset gating reaches most control registers too, so rst_n comes last and
# assigns only the registers that no other port claimed.
proc is_register {inst} {
    string match DFF* [[$inst getMaster] getName]
}

proc register_neighbours {net depth} {
    set found {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 1} {
            foreach other [$inst getITerms] {
                if {$other eq $pin || [$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
                if {[$other isOutputSignal] == [$pin isOutputSignal]} continue
                lappend found {*}[register_neighbours [$other getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set ports {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name in {clk test_mode scan_en rst_n} || [$port getSigType] ne "SIGNAL"} continue
    lappend ports $port
}
lappend ports [$block findBTerm rst_n]

set pin_x [dict create]
foreach port $ports {
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set x [ord::dbu_to_microns [[[lindex [$port getBPins] 0] getBBox] xCenter]]
    foreach register [register_neighbours $net 2] {
        if {![dict exists $pin_x $register]} {
            dict set pin_x $register $x
        }
    }
}

set band_top [expr {$core_bottom + $port_band_rows * $row_height}]
set stretch_width [expr {$core_width / $port_band_stretches}]
set groups {}
for {set stretch 0} {$stretch < $port_band_stretches} {incr stretch} {
    set left [expr {$core_left + $stretch * $stretch_width}]
    set region [odb::dbRegion_create $block "port_registers_$stretch"]
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
        [ord::microns_to_dbu [expr {$left + $stretch_width}]] [ord::microns_to_dbu $band_top]
    lappend groups [odb::dbGroup_create $region "port_registers_$stretch"]
}
dict for {register x} $pin_x {
    set stretch [expr {min($port_band_stretches - 1, max(0, int(($x - $core_left) / $stretch_width)))}]
    [lindex $groups $stretch] addInst $register
}
puts "port registers: [dict size $pin_x] in $port_band_stretches stretches of a band of $port_band_rows rows"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# SAVE
report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
