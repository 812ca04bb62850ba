set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# LIBRARIES
# LVT is read first, so it sets the flops and the smallest buffers. SLVT serves
# the late paths only, because its share of cells is bounded.
set kit $env(FLOW_HOME)/platforms/asap7
foreach vt {L SL} {
    foreach group {AO_${vt}VT INVBUF_${vt}VT OA_${vt}VT SIMPLE_${vt}VT} {
        set group [subst $group]
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_*.lib.gz]
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro_lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $macro_lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef $env(SYNTH_MACRO_LEFS) {
    read_lef $macro_lef
}
source $kit/setRC.tcl

# CELLS
# Scan flops come in at the scan swap, and every flop here must have a scan
# twin there. DFFHQx4 and DFFLQx4 have a Q pin that no SDF cell has, and the
# set-reset flop has no twin at all. Latches and delay cells have no place in
# this design, and the fractional drives crowd the M1 pins.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* HB*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Registers keep their names and are neither joined nor dropped when constant,
# so that the sign-off RTL check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)
set_reset_inputs $env(SYNTH_RESETS)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out/stages
write_netlist $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v

# REPORTS
report_results > $out/synth.results
report_cell_usage -flat > $out/synth.cells
report_design_area > $out/synth.area
report_checks -path_count 20 > $out/synth.paths
report_estimate -path_count 20 > $out/synth.estimate
