# Top repair and detailed placement
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_load spares
flow_timing_setup
top_keep_tile_nets [ord::get_db_block]
top_route_tile_nets [ord::get_db_block]
estimate_parasitics -placement
flow_repair detail_place/design top_repair_design
detailed_placement
estimate_parasitics -placement
flow_repair detail_place/setup repair_timing -setup -setup_margin [flow_env PNR_SETUP_MARGIN 0]
detailed_placement
check_placement
flow_save detail_place
flow_report_timing detail_place
