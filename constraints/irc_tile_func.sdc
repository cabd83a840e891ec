# Tile constraints, functional mode

# clock
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional mode, so the scan multiplexers and the test
# enables of the clock gates pass the functional path only.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# loads
# A neighbour's input pin and 8 um of channel wire.
set_load 4 [all_outputs]

# Port budgets
# Every tile output is a register that drives a register of the neighbour tile, or of
# the strip, across an 8 um channel. Each side keeps 45% of the period inside its own
# tile, and the rest of the cycle is the channel's:
#   inside share            0.45 x 888.889        = 400 ps
#   channel and margin      888.889 - 27 - 2 x 400 =  62 ps
#   outside of each port    888.889 - 27 - 400     = 462 ps
# Inputs and outputs get the same 462 ps outside, counted from the mean clock arrival
# at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and ties
set_input_delay {*}$outside -max 462 [get_ports {rst_n diag_en edge_n edge_w}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n diag_en edge_n edge_w}]

# step control
set_input_delay {*}$outside -max 462 [get_ports ctl_*]
set_input_delay {*}$outside -min 0 [get_ports ctl_*]

# angle buses
set_input_delay {*}$outside -max 462 [get_ports {arow_w_i arow_e_i acol_n_i acol_s_i}]
set_input_delay {*}$outside -min 0 [get_ports {arow_w_i arow_e_i acol_n_i acol_s_i}]
set_output_delay {*}$outside -max 462 [get_ports {arow_e_o arow_w_o acol_s_o acol_n_o}]
set_output_delay {*}$outside -min 0 [get_ports {arow_e_o arow_w_o acol_s_o acol_n_o}]

# row and column exchange
set_input_delay {*}$outside -max 462 [get_ports {xn_i xs_i xw_i xe_i}]
set_input_delay {*}$outside -min 0 [get_ports {xn_i xs_i xw_i xe_i}]
set_output_delay {*}$outside -max 462 [get_ports {xn_o xs_o xw_o xe_o}]
set_output_delay {*}$outside -min 0 [get_ports {xn_o xs_o xw_o xe_o}]

# shadow chain
set_input_delay {*}$outside -max 462 [get_ports {sh_w_i sh_e_i}]
set_input_delay {*}$outside -min 0 [get_ports {sh_w_i sh_e_i}]
set_output_delay {*}$outside -max 462 [get_ports {sh_e_o sh_w_o}]
set_output_delay {*}$outside -min 0 [get_ports {sh_e_o sh_w_o}]

# energy
set_input_delay {*}$outside -max 462 [get_ports en_e_i]
set_input_delay {*}$outside -min 0 [get_ports en_e_i]
set_output_delay {*}$outside -max 462 [get_ports en_w_o]
set_output_delay {*}$outside -min 0 [get_ports en_w_o]

# scan
# The chain's ports keep the tile budget here, although only shift mode uses them.
set_input_delay {*}$outside -max 462 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 462 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
