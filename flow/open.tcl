source flow/settings.tcl

# LIBRARIES
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}

# DESIGN
if {[info exists input_db]} {
    read_db $build/$input_db
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $build/synth.v
    link_design $level
}
read_sdc constraints/${level}_func.sdc
source $kit/setRC.tcl
time_scan_enable
set_dont_use $dont_use_cells

# NETS KEPT WHOLE
# Each net into the sensor's mode and start pins stays one net from its
# scan-observed driver. A repair buffer there leaves a stretch that reaches
# only the sensor, which scan cannot observe.
if {[llength $whole_net_pins]} {
    set_dont_touch [get_nets -of_objects [get_pins $whole_net_pins]]
}

# PINS ON TRACKS
# Moves a placed macro by less than a track pitch, so that the centre of every
# signal pin lies on a track of the pin's layer along each axis named in
# rounding (up, down or nearest). Every pin of the macro must land on a track.
proc snap_pins_to_tracks {name rounding} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        lappend pins $iterm $layer
    }
    lassign [$inst getLocation] x y
    foreach {axis mode} $rounding {
        lassign [lrange $pins 0 1] iterm layer
        set grid [$block findTrackGrid $layer]
        set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
        set origin [lindex $lines 0]
        set step [expr {[lindex $lines 1] - $origin}]
        set box [$iterm getBBox]
        set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set offset [expr {($centre - $origin) % $step}]
        switch $mode {
            down {set shift [expr {-$offset}]}
            up {set shift [expr {$offset ? $step - $offset : 0}]}
            nearest {set shift [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]}
        }
        if {$axis eq "x"} {set x [expr {$x + $shift}]} else {set y [expr {$y + $shift}]}
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    foreach {iterm layer} $pins {
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        foreach {axis mode} $rounding {
            set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
            set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            if {($centre - [lindex $lines 0]) % ([lindex $lines 1] - [lindex $lines 0])} {
                error "$name: pin [[$iterm getMTerm] getName] stays off the [$layer getName] tracks in $axis"
            }
        }
    }
    puts [format "%s: pins on tracks at (%.3f, %.3f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
