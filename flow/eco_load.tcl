set input_db eco_patched.odb
source flow/open.tcl
source $build/eco_wires.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# WIRING
# Each rerouted net takes the wiring that the router gave it in the scratch
# session, path by path, as the DEF lists it.
foreach entry $eco_wires {
    lassign $entry name paths
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "eco: net $name is missing or still wired"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        lassign $path layer_name items
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco: no layer $layer_name"
        }
        $encoder newPath $layer ROUTED
        foreach item $items {
            lassign $item kind first second third fourth
            switch $kind {
                p {
                    if {$third ne ""} {
                        $encoder addPoint $first $second $third
                    } else {
                        $encoder addPoint $first $second
                    }
                }
                v {
                    set via [$tech findVia $first]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $first]
                        if {$via eq "NULL"} {
                            error "eco: no via $first"
                        }
                        $encoder addVia $via
                    }
                }
                r {
                    $encoder addRect $first $second $third $fourth
                }
            }
        }
    }
    $encoder end
}

# DESIGN RULES
# The scratch route's own report also holds the keep-outs grown around the
# held clock wires, so the whole routed layout is checked here instead.
drt::check_drc -output_file $build/route.drc

write_def $build/eco_load.def
write_db $build/route.odb
