source flow/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc instances_of {master_name} {
    lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master_name"] {get_full_name $cell}]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# DIE AND ROWS
# The slices stand in two rows of two, the spine runs between the rows over
# the full width, and the two channels part the slices of each row.
set row_height 0.27
set site_width 0.054
lassign [master_size $slice_master] slice_width slice_height
set channel_width [expr {$channel_sites * $site_width}]
set spine_height [expr {$spine_rows * $row_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + 2 * $slice_width + $channel_width}]
set core_top [expr {$core_bottom + 2 * $slice_height + $spine_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit/openRoad/make_tracks.tcl
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.4f [expr {$die_width / $die_height}]]"

set spine_bottom [expr {$core_bottom + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set east_column [expr {$core_left + $slice_width + $channel_width}]
set die_middle [expr {$die_width / 2}]

# SENSOR
# At the centre of the spine, where the four slices meet.
set sensor [instances_of $sensor_master]
lassign [master_size $sensor_master] sensor_width sensor_height
set sensor_x [expr {$die_middle - $sensor_width / 2}]
set sensor_y [expr {$spine_middle - $sensor_height / 2}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0
snap_pins_to_tracks $sensor {x nearest}
set sensor_inst [$block findInst $sensor]
$sensor_inst setPlacementStatus FIRM

# The keep-out is the macro as placed (on the site grid) and its halo. It gets
# a placement blockage and routing blockages on M1 to M4 over the whole of it.
set halo [ord::microns_to_dbu $sensor_halo]
set sensor_box [$sensor_inst getBBox]
set keepout [list [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
    [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer $sensor_blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Rows end outside the keep-out, since no rail can run inside it. Row ends snap
# outwards to the site grid, so the cut reaches two sites and one row further,
# which keeps the end caps out of the blockage. The sensor is the only macro
# placed so far, so these cuts are its own.
cut_rows -halo_width_x [expr {$sensor_halo + 2 * $site_width}] -halo_width_y [expr {$sensor_halo + $row_height}]

# SLICES
# Slice k takes columns 64k to 64k+63. S0 stands north-west, S1 south-west, S2
# north-east and S3 south-east. The south slices are mirrored about x, so every
# slice shows its pin edge to the spine in the same order. The west column
# moves right and the east one left, each by less than an M5 track, so that
# the slice pins lie on the top's M5 tracks. The channels narrow by as much.
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
    error "expected four $slice_master instances, found [llength $slices]"
}
set slice_slots [list \
    [list $core_left $spine_top R0] \
    [list $core_left $core_bottom MX] \
    [list $east_column $spine_top R0] \
    [list $east_column $core_bottom MX]]
set slice_rounding [list {x up} {x up} {x down} {x down}]
foreach slice $slices slot $slice_slots rounding $slice_rounding {
    lassign $slot x y orientation
    place_macro -macro_name $slice -location [list $x $y] -orientation $orientation -exact
    snap_pins_to_tracks $slice $rounding
    [$block findInst $slice] setPlacementStatus FIRM
}

# SPINE MACROS
# The score table stands west of the sensor with its pins turned east to the
# scheduler. The two syndrome register files stand back to back east of it,
# file 0 with its pins west and file 1 with its pins east, with the decoder
# around them. Each stands midway between the sensor and the middle of the
# slice edges on its side, where the verdict and syndrome pins are. Their M4
# pins go onto the M4 tracks in y only. With x on the M4 grid too, file 0's
# pins came within 3 nm of an M5 track, the router dropped V4 onto them, and
# the via's M4 patch met the supply bars 48 nm inside the edge (180 markers).
set score_centre_x [expr {($core_left + $slice_width / 2 + $die_middle) / 2}]
set regfile_centre_x [expr {($die_middle + $east_column + $slice_width / 2) / 2}]
lassign [master_size $score_master] score_width score_height
set score [instances_of $score_master]
place_macro -macro_name $score \
    -location [list [expr {$score_centre_x - $score_width / 2}] [expr {$spine_middle - $score_height / 2}]] \
    -orientation MY
snap_pins_to_tracks $score {y nearest}
[$block findInst $score] setPlacementStatus FIRM

lassign [master_size $regfile_master] regfile_width regfile_height
set regfiles [instances_of $regfile_master]
set regfile_y [expr {$spine_middle - $regfile_height / 2}]
place_macro -macro_name [lindex $regfiles 0] \
    -location [list [expr {$regfile_centre_x - $regfile_width}] $regfile_y] -orientation R0
place_macro -macro_name [lindex $regfiles 1] -location [list $regfile_centre_x $regfile_y] -orientation MY
foreach regfile $regfiles {
    snap_pins_to_tracks $regfile {y nearest}
}
foreach regfile $regfiles {
    [$block findInst $regfile] setPlacementStatus FIRM
}

# M7 SHARE OF THE DSP
# The DSP routes over the whole outline on one third of the M7 tracks, 50 of
# every 150, which are blocked here before any routing.
set dsp_metal [$tech findLayer $dsp_layer]
set dsp_pitch 0.064
set dsp_offset 0.016
set period [expr {$dsp_period_tracks * $dsp_pitch}]
set stripe [expr {$dsp_blocked_tracks * $dsp_pitch}]
set dsp_stripes 0
for {set left [expr {$dsp_offset - $dsp_pitch / 2}]} {$left < $die_width} {set left [expr {$left + $period}]} {
    set right [expr {min($left + $stripe, $die_width)}]
    odb::dbObstruction_create $block $dsp_metal [ord::microns_to_dbu [expr {max($left, 0)}]] 0 \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $die_height]
    incr dsp_stripes
}
puts "$dsp_layer: $dsp_stripes blockages of $dsp_blocked_tracks tracks every $dsp_period_tracks"

# PINS
# Rows enter on the west edge and leave on the east edge, both within the
# spine. The bits of the north slices (S0, S2) take its north half and those of
# the south slices (S1, S3) its south half. The configuration ports use the
# north channel, the clock, resets and test ports the south one.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Spreads pins evenly along one edge between two coordinates.
proc place_edge {names edge low high} {
    global edge_pin_layer channel_pin_layer pin_depth die_width die_height
    set step [expr {($high - $low) / [llength $names]}]
    set along [expr {$low + $step / 2}]
    foreach name $names {
        switch $edge {
            west {
                set location [list [expr {$pin_depth / 2}] [on_track $along 0.012 0.048]]
                set size [list $pin_depth 0.024]
                set layer $edge_pin_layer
            }
            east {
                set location [list [expr {$die_width - $pin_depth / 2}] [on_track $along 0.012 0.048]]
                set size [list $pin_depth 0.024]
                set layer $edge_pin_layer
            }
            north {
                set location [list [on_track $along 0.012 0.048] [expr {$die_height - $pin_depth / 2}]]
                set size [list 0.024 $pin_depth]
                set layer $channel_pin_layer
            }
            south {
                set location [list [on_track $along 0.012 0.048] [expr {$pin_depth / 2}]]
                set size [list 0.024 $pin_depth]
                set layer $channel_pin_layer
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set along [expr {$along + $step}]
    }
}

set rx_south [concat [bus_bits rx_data 64 127] [bus_bits rx_data 192 255] rx_valid]
set rx_north [concat [bus_bits rx_data 0 63] [bus_bits rx_data 128 191]]
set tx_south [concat [bus_bits tx_data 64 127] [bus_bits tx_data 192 255] tx_valid tx_block_start tx_lock]
set tx_north [concat [bus_bits tx_data 0 63] [bus_bits tx_data 128 191]]
set north_ports [port_names {cfg_in_data* cfg_in_valid cfg_in_ready cfg_out_data* cfg_out_valid cfg_out_ready}]
set south_ports [port_names {scan_in* rst_n sensor_rst_n clk test_mode scan_en scan_out*}]

set all_ports [lmap port [get_ports *] {get_full_name $port}]
set placed [concat $rx_south $rx_north $tx_south $tx_north $north_ports $south_ports]
foreach port $all_ports {
    if {[lsearch -exact $placed $port] < 0} {
        error "port $port has no place on the edges"
    }
}

set inset 1.0
place_edge $rx_south west [expr {$spine_bottom + $inset}] $spine_middle
place_edge $rx_north west $spine_middle [expr {$spine_top - $inset}]
place_edge $tx_south east [expr {$spine_bottom + $inset}] $spine_middle
place_edge $tx_north east $spine_middle [expr {$spine_top - $inset}]
set channel_left [expr {$core_left + $slice_width + $inset}]
set channel_right [expr {$east_column - $inset}]
place_edge $north_ports north $channel_left $channel_right
place_edge $south_ports south $channel_left $channel_right

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# SAVE
report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
