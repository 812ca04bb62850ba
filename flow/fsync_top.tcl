# MACROS
set slice_master fsync_slice
set score_master fakeram7_256x32
set regfile_master fakeregfile_128x64
set sensor_master thermal_droop_sensor
set sensor_corner [dict get {SS ss TT tt FF ff} $corner]
set macro_lefs [list \
    $kit/lef/$score_master.lef \
    $kit/lef/$regfile_master.lef \
    views/$sensor_master.lef \
    build/$slice_master/views/$slice_master.lef]
set macro_libs [list \
    $kit/lib/NLDM/$score_master.lib \
    $kit/lib/NLDM/$regfile_master.lib \
    views/${sensor_master}_$sensor_corner.lib \
    build/$slice_master/views/${slice_master}_$corner.lib]

# FLOORPLAN
# Two rows of two slices with the spine between them, sized as
# doc/floorplan.rst derives. All sizes are whole sites (0.054 um) and rows
# (0.27 um).
set core_margin 0.54
set channel_sites 222
set spine_rows 170
set slice_halo 0.54


# No cells within the sensor halo and no routing on M1 to M4 over it
set sensor_halo 4.0
set sensor_blocked_layers {M1 M2 M3 M4}
set whole_net_pins {u_sensor/mode* u_sensor/start}

# The DSP's third of the M7 tracks, 50 in every 150
set dsp_layer M7
set dsp_period_tracks 150
set dsp_blocked_tracks 50

# PINS
set edge_pin_layer M4
set channel_pin_layer M5
set pin_depth 0.5

# TAPS
set tap_distance 25

# POWER GRID
# Widths, pitches and offsets in um. M7 straps keep to the middle of the
# tracks that the DSP leaves, so their pitch is the DSP period (9.6 um).
set rail_width 0.018
set m5_strap {0.12 5.4 1.35}
set macro_m5_strap {0.12 1.08 0.27}
set m6_strap {0.288 5.4 1.35}
set m7_strap {0.544 9.6 5.112 2.0}
set m8_strap {1.6 10.8 2.7}
set m9_strap {1.6 9.6 2.4}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# ROUTING
# Signals keep to M7 and below, and M1 holds the cell pins and rails.
set signal_layers M2-M7

# PLACEMENT
set place_density 0.55

# SCAN
set scan_chains 8

# SPARE CELLS
# A group of ten cells (4.536 um) every 400 sites and 100 rows, as
# doc/floorplan.rst derives, with one column in the middle of the channels
# and two rows in the spine, clear of the macros and their halos, the sensor
# keep-out and the pins of the slices, macros and ports by 5.4 um.
set spare_pitch_x 21.6
set spare_pitch_y 27.0
set spare_origin_x 9.26
set spare_origin_y 8.46
set spare_shift 2.7
set spare_pin_clearance 5.4
set spare_macro_halo_x $slice_halo
set spare_macro_halo_y $slice_halo
