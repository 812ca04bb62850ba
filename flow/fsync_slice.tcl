# MACROS
set sram_master fakeram_256x64
set macro_lefs [list $kit/lef/$sram_master.lef]
set macro_libs [list $kit/lib/NLDM/$sram_master.lib]

# FLOORPLAN
# Core of 2,890 sites by 394 rows (156.06 x 106.38 um) inside a margin of two
# rows, as doc/floorplan.rst derives it.
set core_sites 2890
set core_rows 394
set core_margin 0.54

# Four window SRAMs as two facing pairs at the far (north) core edge, one pair
# at each end, so that each pair shares one pin channel. The channel puts the
# facing pins 500 M4 pitches apart, so both SRAMs of a pair meet the tracks.
set sram_channel 17.976
set macro_halo_x 2.0
set macro_halo_y 1.0

# PINS
# Every signal pin sits on the south edge, which faces the spine.
set pin_layer M5
set pin_depth 0.5
set control_pin_pitch 0.144
set strap_clearance 0.3

# Port registers stay in a band of 20 rows (5.4 um) along the pin edge, cut
# into eight stretches of about 18 um.
set port_band_rows 20
set port_band_stretches 8

# TAPS
set tap_distance 25

set whole_net_pins {}

# POWER GRID
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4
set strap_offset 1.35
set pin_piece 5.4

# ROUTING
# Signals keep to M5 and below, and M1 holds the cell pins and rails.
set signal_layers M2-M5

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chains 2

# SPARE CELLS
# A group of ten cells (4.536 um) every 400 sites and 50 rows, as
# doc/floorplan.rst derives, clear of the SRAMs and their halos and of the
# SRAM and port pins by 5.4 um (the port band).
set spare_pitch_x 21.6
set spare_pitch_y 13.5
set spare_origin_x 10.8
set spare_origin_y 6.75
set spare_shift 2.7
set spare_pin_clearance 5.4
set spare_macro_halo_x $macro_halo_x
set spare_macro_halo_y $macro_halo_y
