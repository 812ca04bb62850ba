# SPARE CELLS
# Group (col, row) belongs to the grid point at core left + spare_origin_x +
# col * spare_pitch_x and core bottom + spare_origin_y + row * spare_pitch_y.
# It stands in the row that holds the point, its first cell at most
# spare_shift away. A point whose group would touch a macro and its halo, a
# placement blockage or the area around a signal pin gets no group. The
# spare flop hangs on the clock root, so that the tree takes it as a sink.

# Kind, master and tie of each input, left to right. Both constants stand in
# every group, since a fix that uses part of a gate ties off the rest.
set spare_kinds {
    tielo TIELOx1_ASAP7_75t_L {}
    sdf   SDFHx1_ASAP7_75t_L  {D lo SI lo SE lo}
    nand2 NAND2x1_ASAP7_75t_L {A lo B lo}
    aoi22 AOI22x1_ASAP7_75t_L {A1 lo A2 lo B1 lo B2 lo}
    inv   INVx2_ASAP7_75t_L   {A lo}
    buf   BUFx2_ASAP7_75t_L   {A lo}
    xor2  XOR2x1_ASAP7_75t_L  {A hi B hi}
    oai22 OAI22x1_ASAP7_75t_L {A1 hi A2 hi B1 hi B2 hi}
    nor2  NOR2x1_ASAP7_75t_L  {A hi B hi}
    tiehi TIEHIx1_ASAP7_75t_L {}
}
set spare_tie_pins {tielo L tiehi H}

proc spare_box_overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc place_spare_groups {} {
    global spare_kinds spare_tie_pins spare_pitch_x spare_pitch_y spare_origin_x spare_origin_y \
        spare_shift spare_pin_clearance spare_macro_halo_x spare_macro_halo_y build
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set to_dbu {x {ord::microns_to_dbu $x}}

    # MASTERS
    set masters {}
    set width 0
    foreach {kind name ties} $spare_kinds {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        dict set masters $kind $master
        incr width [$master getWidth]
    }

    # KEEP-OUTS
    set halo_x [apply $to_dbu $spare_macro_halo_x]
    set halo_y [apply $to_dbu $spare_macro_halo_y]
    set clearance [apply $to_dbu $spare_pin_clearance]
    set keepouts {}
    set fixed_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                set pin [$iterm getBBox]
                lappend keepouts [list [expr {[$pin xMin] - $clearance}] [expr {[$pin yMin] - $clearance}] \
                    [expr {[$pin xMax] + $clearance}] [expr {[$pin yMax] + $clearance}]]
            }
        } elseif {[$inst isFixed]} {
            lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set pin [$bterm getBBox]
        lappend keepouts [list [expr {[$pin xMin] - $clearance}] [expr {[$pin yMin] - $clearance}] \
            [expr {[$pin xMax] + $clearance}] [expr {[$pin yMax] + $clearance}]]
    }

    # CLOCK ROOT
    set clock_port [$block findBTerm clk]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        error "spares: no clock net at the clk port"
    }
    set clock_net [$clock_port getNet]

    set pitch_x [apply $to_dbu $spare_pitch_x]
    set pitch_y [apply $to_dbu $spare_pitch_y]
    set shift [apply $to_dbu $spare_shift]
    set x_first [expr {[$core xMin] + [apply $to_dbu $spare_origin_x]}]
    set y_first [expr {[$core yMin] + [apply $to_dbu $spare_origin_y]}]
    set rows [$block getRows]

    set groups 0
    set skipped 0
    set report [open $build/spares.groups w]
    puts $report "# group col row grid_x_um grid_y_um x_um y_um orient"
    for {set row 0} {$y_first + $row * $pitch_y < [$core yMax]} {incr row} {
        set grid_y [expr {$y_first + $row * $pitch_y}]
        for {set col 0} {$x_first + $col * $pitch_x < [$core xMax]} {incr col} {
            set grid_x [expr {$x_first + $col * $pitch_x}]
            set group [format "spare_%02d_%02d" $col $row]
            # ROW AND SITE
            set place {}
            foreach db_row $rows {
                set box [$db_row getBBox]
                if {$grid_y < [$box yMin] || $grid_y >= [$box yMax]} continue
                if {$grid_x < [$box xMin] - $shift || $grid_x > [$box xMax] + $shift} continue
                set site [[$db_row getSite] getWidth]
                set origin [lindex [$db_row getOrigin] 0]
                set base [expr {$origin + (($grid_x - $origin) / $site) * $site}]
                set candidates {}
                for {set step 0} {$step * $site <= $shift} {incr step} {
                    lappend candidates [expr {$base + $step * $site}]
                    if {$step} {lappend candidates [expr {$base - $step * $site}]}
                }
                foreach x $candidates {
                    set group_box [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
                    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
                    if {[spare_box_overlaps $group_box $keepouts]} continue
                    if {[spare_box_overlaps $group_box $fixed_cells]} continue
                    set place [list $x [$box yMin] [$db_row getOrient]]
                    break
                }
                break
            }
            if {![llength $place]} {
                incr skipped
                continue
            }
            lassign $place x y orient
            # CELLS
            set nets [dict create \
                lo [odb::dbNet_create $block "${group}_zero"] \
                hi [odb::dbNet_create $block "${group}_one"]]
            set left $x
            foreach {kind name ties} $spare_kinds {
                set master [dict get $masters $kind]
                set inst [odb::dbInst_create $block $master "${group}_$kind"]
                $inst setOrient $orient
                $inst setLocation $left $y
                $inst setPlacementStatus FIRM
                incr left [$master getWidth]
                if {[dict exists $spare_tie_pins $kind]} {
                    set net [dict get $nets [string range $kind 3 end]]
                    [$inst findITerm [dict get $spare_tie_pins $kind]] connect $net
                }
                foreach {pin tie} $ties {
                    [$inst findITerm $pin] connect [dict get $nets $tie]
                }
                if {$kind eq "sdf"} {
                    [$inst findITerm CLK] connect $clock_net
                }
                $inst setDoNotTouch 1
            }
            dict for {tie net} $nets {
                $net setDoNotTouch 1
            }
            incr groups
            puts $report [format "%s %d %d %.3f %.3f %.3f %.3f %s" $group $col $row \
                [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
        }
    }
    close $report
    set cells [expr {$groups * [llength $spare_kinds] / 3}]
    puts "spares: $groups groups of [expr {[llength $spare_kinds] / 3}] cells ($cells cells), $skipped grid points without a group"
    if {!$groups} {
        error "spares: no group placed"
    }
    return $cells
}
