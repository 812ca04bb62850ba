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

# ROUTING
set clock_layers M3-M7
set route_adjustment 0.25
# Each threshold's rows take its own fillers.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
