# CLOCK TREE
# The slices are balanced by the insertion delay that their timing views give.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 55

# PORTS
set port_buffer BUFx2_ASAP7_75t_L

# TIMING REPAIR
set setup_margin 10
set hold_margin 10

# SCAN ENABLE
# Three buffers of about 23 ps each at SS at the scan_en port, for the
# spread between the model's earliest clock tree path and the mean arrival
# (27 ps at release 1.1, 40 ps with the spares)
set scan_en_delay_stages 3
set scan_en_delay_cell BUFx2_ASAP7_75t_L

# The model's latest clock tree path comes up to 17 ps after the mean
# arrival at FF.
set output_hold_lead 20

# ROUTING
set clock_layers M3-M7
set route_adjustment 0.25
# Each threshold's rows take its own fillers.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
