# Top global placement
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_load scan_swap
flow_timing_setup
top_keep_tile_nets [ord::get_db_block]
top_route_tile_nets [ord::get_db_block]
top_place_tile_controls [ord::get_db_block] [top_plan]
set density [flow_env PNR_DENSITY 0.60]
global_placement -timing_driven -density $density -random_seed [flow_env PNR_SEED 1]
top_release_tile_controls [ord::get_db_block]
flow_save place
flow_report_timing place
