# Tile constraints, scan shift mode

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held high in shift mode, so every register loads from its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# loads
set_load 4 [all_outputs]

# Port budgets
# The tester drives and samples every port at the shift rate. Each port gets half the
# shift period outside, as the block's scan ports do: 10000 / 2 = 5000 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# functional inputs
set_input_delay {*}$outside -max 5000 [get_ports {rst_n diag_en edge_n edge_w ctl_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n diag_en edge_n edge_w ctl_*}]
set_input_delay {*}$outside -max 5000 [get_ports {arow_w_i arow_e_i acol_n_i acol_s_i xn_i xs_i xw_i xe_i sh_w_i sh_e_i en_e_i}]
set_input_delay {*}$outside -min 0 [get_ports {arow_w_i arow_e_i acol_n_i acol_s_i xn_i xs_i xw_i xe_i sh_w_i sh_e_i en_e_i}]

# functional outputs
set_output_delay {*}$outside -max 5000 [get_ports {arow_e_o arow_w_o acol_s_o acol_n_o xn_o xs_o xw_o xe_o sh_e_o sh_w_o en_w_o}]
set_output_delay {*}$outside -min 0 [get_ports {arow_e_o arow_w_o acol_s_o acol_n_o xn_o xs_o xw_o xe_o sh_e_o sh_w_o en_w_o}]
