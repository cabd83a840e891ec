# Top global placement
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_load scan_swap
flow_timing_setup
top_keep_tile_nets [ord::get_db_block]
top_route_tile_nets [ord::get_db_block]
top_place_tile_controls [ord::get_db_block] [top_plan]
top_place_exit_registers [ord::get_db_block] [top_plan]
# Port buffers
# Every data port meets one buffer, placed with the logic; the clock and
# scan_en, held by case analysis, are left as they are, and the scan outputs
# get their buffers when the chains are stitched.  Put in at their pins after
# placement (run F1), the stream's 64 buffers all stood in the gap between
# the input-buffer SRAMs.
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_L
foreach port [top_ports [ord::get_db_block] scan_out*] {
  top_unbuffer_port [ord::get_db_block] $port
}
set density [flow_env PNR_DENSITY 0.60]
# Timing-driven, but the netlist is left as it is: the buffers that the
# placer's own repair keeps stand over the array, where no rows are, and
# legalization moved them up to 500 um into the strip (run F1).
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density -random_seed [flow_env PNR_SEED 1]
top_release_tile_controls [ord::get_db_block]
top_release_exit_registers [ord::get_db_block]
top_place_control_decisions [ord::get_db_block]
flow_save place
flow_report_timing place
