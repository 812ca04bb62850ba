source constraints/ocv.sdc

# The window SRAMs have only a typical view, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT LOADS
# Each output drives one spine register a few microns away, and keeps a sharp
# edge for it.
set_load 3.0 [all_outputs]
set_max_transition 80 [all_outputs]

# PORT BUDGETS
# One pair of budgets serves all four placements. Each covers the latest
# arrival at an input pin and the largest outside share at an output pin that
# flat timing of the top finds in any placement at 800 ps, with margin
# (doc/budgets.rst); flat timing fails where a pin leaves them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 490
set output_budget 550

# Reset and test controls
set control_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Window
set window_inputs [get_ports {in_valid in_data* in_wr_addr* in_rd_en in_rd_addr*}]
set_input_delay {*}$outside -max $input_budget $window_inputs
set_input_delay {*}$outside -min 0 $window_inputs
set_output_delay {*}$outside -max $output_budget [get_ports out_rd_data*]
set_output_delay {*}$outside -min 0 [get_ports out_rd_data*]

# Slots and verdicts
set slot_inputs [get_ports {in_clear* in_accum* in_h* in_eval* in_col*}]
set_input_delay {*}$outside -max $input_budget $slot_inputs
set_input_delay {*}$outside -min 0 $slot_inputs
set_output_delay {*}$outside -max $output_budget [get_ports out_verdict*]
set_output_delay {*}$outside -min 0 [get_ports out_verdict*]

# Syndromes, broadcast and corrections
set syndrome_inputs [get_ports {in_absorb in_syn_en in_syn_slot* in_syn_xor in_bcast* in_corr_valid* in_corr_col* in_corr_mask*}]
set_input_delay {*}$outside -max $input_budget $syndrome_inputs
set_input_delay {*}$outside -min 0 $syndrome_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {out_partial* out_syn*}]
set_output_delay {*}$outside -min 0 [get_ports {out_partial* out_syn*}]
