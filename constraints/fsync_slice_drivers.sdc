# Each input is driven by a spine register or buffer of the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
