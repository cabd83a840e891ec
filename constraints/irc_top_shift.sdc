# Block constraints, scan shift mode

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

# The SRAMs have a typical view only, so their cells take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# loads
set_load 10 [all_outputs]

# Port budgets
# The tester drives and samples every port at the shift rate: half the shift period,
# 5000 ps, outside the block.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# functional inputs
set_input_delay {*}$outside -max 5000 [get_ports {rst_n s_axis_tdata s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n s_axis_tdata s_axis_tvalid s_axis_tlast m_axis_tready}]

# functional outputs
set_output_delay {*}$outside -max 5000 [get_ports {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast sts_evd_done sts_evd_ctx sts_rank sts_err sts_err_code}]
set_output_delay {*}$outside -min 0 [get_ports {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast sts_evd_done sts_evd_ctx sts_rank sts_err sts_err_code}]
