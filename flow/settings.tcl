set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set kit $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# KIT
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cell_libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend cell_libs $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# CELLS
# Repairs keep to cells with a scan twin, and leave the fractional drives out
# because their pins crowd M1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# LEVEL
source flow/$level.tcl
