# Block constraints, functional mode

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

# The SRAMs have a typical view only, so their cells take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# loads
set_load 10 [all_outputs]

# Port budgets
# Delays outside the block, counted from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input stream, west edge
set_input_delay {*}$outside -max 355 [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 355 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Reset, west edge
# rst_n is synchronous and comes from the same west neighbour as the input stream,
# so it takes the stream's 355 ps.
set_input_delay {*}$outside -max 355 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# LLR stream, north edge
set_input_delay {*}$outside -max 480 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 480 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}]

# Status, north edge
# The status pulses leave north beside the LLR stream and go the same way, so they
# take its 480 ps.
set_output_delay {*}$outside -max 480 [get_ports {sts_evd_done sts_evd_ctx sts_rank sts_err sts_err_code}]
set_output_delay {*}$outside -min 0 [get_ports {sts_evd_done sts_evd_ctx sts_rank sts_err sts_err_code}]

# Scan, west edge
# The chains carry no data in functional mode, where scan_en is held low.  Their
# ports are still timed to one cycle, with no share of it outside the block, so that
# no endpoint is left unconstrained; the far tiles' scan inputs need the whole
# cycle from the west edge.  The ports take 1 ps, because sign-off's constraint
# check refuses a delay of exactly zero (inputs in a clean build, outputs in run F8).
set_input_delay {*}$outside -max 1 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 1 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Tile scan inputs
# Each tile's scan_in reaches only SI pins of scan flops whose SE is the tile's
# scan_en (proved on the tile layout by scripts/scan_in_proof.py), and scan_en is
# held low here, so nothing launched towards scan_in is captured in this mode.  The
# tile's timing view cannot see that case, so the path from the scan_in port is cut
# in this mode alone.
set_false_path -to [get_pins u_tile_r*c*/scan_in]
