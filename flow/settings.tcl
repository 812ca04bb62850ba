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

# SCAN ENABLE
# The functional constraints hold scan_en low, and shift times it against a
# 5 ns clock. The flow frees it, and gives its paths five functional cycles
# for setup (4,000 ps at 1,250 MHz, within the shift clock's 5 ns) and the
# usual edge for hold, so that its tree is timed as in shift. Registers on
# sensor_clk get the same 4,000 ps, counted in clk's cycles at the launch
# (-start): in shift sensor_clk is clk itself at 5 ns, and left single-cycle
# these paths had 800 ps in the flow, which no mode asks of them. A negative
# input delay in place of the multicycle would move its hold check too, since
# the timer takes the lesser of the two delays for hold.
proc time_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk]
    if {[llength [get_clocks -quiet sensor_clk]]} {
        set_multicycle_path -setup -start 5 -from [get_ports scan_en] -to [get_clocks sensor_clk]
        set_multicycle_path -hold -start 4 -from [get_ports scan_en] -to [get_clocks sensor_clk]
    }
}
